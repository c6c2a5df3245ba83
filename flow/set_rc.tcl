# Layer parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Raise the Metal5 capacitance to what the kit's extraction reads here. The
# platform gives 0.086 fF/um, near the LEF's area and fringe values without
# coupling, while a fit of 676 routed nets over 300 um against their
# extracted capacitance gave 0.207 fF/um. Metal5 carries the long nets around
# the SRAMs, so estimates from global routes read such a net at 0.4 of its
# extracted load, and a register output of 1,460 um left repair under the
# 300 fF limit and reached 387 fF at the slow corner once routed.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.07E-04
