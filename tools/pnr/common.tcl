# Router settings of every level

# Pad only the ends that miss the hold margin
# Without this the router also pads ends that meet the margin narrowly, which took 400 to 500 buffers a stage
# in the lane where one to ten ends missed.
set hold_repair_options {-hold_missed_only}
