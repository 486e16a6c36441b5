# GDS
# The flow's stream stamps the library and each cell with the time it was
# written, and differs nowhere else between two streams of one database. The
# dates are fixed in the flow's own file, which is then copied, so that every
# copy of a level's GDS (the hand-off's too) has the same bytes, and the same
# checksum, from the same database.
GDS_REPEAT := $(ROOT)/flow/common/gds_repeat.py

# Use after the flow's do-gds, in place of copying its GDS: $(call gds_final,flow's 6_final.gds,level's final.gds)
gds_final = python3 $(GDS_REPEAT) $(1) && cp $(1) $(2)
