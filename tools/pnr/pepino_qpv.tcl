# Router settings of the top

# Turn off the router's noise cures
# No limit of the top asks for them, and they buffered the stream, configuration and scan nets that run
# into and over the partitions and the delay-line macros.
set_signoff_parts -noise_cures 0
