# vtm_lane on ASAP7, 1.5 GHz grade
include $(LANE_ROOT)/flow/lane/config.mk

# Floorplan
# The grade keeps release 1.3's outline, so that it drops into the same slot.
export LANE_OUTLINE_LEF = $(LANE_ROOT)/views/eco/vtm_lane/vtm_lane.lef
