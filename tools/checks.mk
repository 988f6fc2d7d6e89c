# timer of the project's own checks across the hierarchy

ifndef PNR
include tools/flow.mk
endif

# The layout tool links both levels from Liberty alone, hierarchy pins kept, and
# times one mode and corner of the flat design in a few seconds. OpenROAD needs
# LEF to link, and sta leaves the text of report_arrival out of
# with_output_to_variable, which the scripts read.
OWN_TIMER := $(PNR)

# what the timer prints for a constraint that matches nothing, or for a net of a
# parasitics file that the netlist lacks
OWN_TIMER_FAULTS := $(PNR_UNMATCHED)|\[WARNING STA-1650\]
