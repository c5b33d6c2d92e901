# Document pictures

# Draw the routed top with its partitions, macros and sensor told apart
doc/images/pepino_qpv_overview.png: build/pepino_qpv/eco.odb flow/common/overview_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_OUT=$@ openroad -no_splash -gui -exit flow/common/overview_picture.tcl

overview-picture: doc/images/pepino_qpv_overview.png

.PHONY: overview-picture
