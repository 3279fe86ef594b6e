# The top's synthesis reads the partition's timing view after the kit's libraries, in a script of
# its own; a separate command keeps the partition's stages off this script
SYNTH_TOP_SCRIPT := tools/synth_top.tcl
SYNTH_TOP_RUN = gatesyn $(SYNTH_TOP_SCRIPT)
