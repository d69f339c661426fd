# The 1.2 GHz grade: the same flows as release 1.1, with the grade's
# constraints and build folders. Any flow target NAME-replica or NAME-top is
# NAME-replica-1200 or NAME-top-1200 here.
GRADE = 1200
GRADE_REPLICA_BUILD = $(NHU_ROOT)/build/replica_$(GRADE)
GRADE_TOP_BUILD = $(NHU_ROOT)/build/top_$(GRADE)

# Synthesis takes the grade's threshold voltages from its partition configuration.
GRADE_VT := $(shell sed -n 's/^NHU_VT = //p' $(NHU_ROOT)/flow/nhu_replica/config_$(GRADE).mk)
# The last repair keeps the one hold margin that the grade's flow states.
GRADE_REPLICA_HOLD := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' $(NHU_ROOT)/flow/nhu_replica/config_$(GRADE).mk)
GRADE_TOP_HOLD := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' $(NHU_ROOT)/flow/nhu_top/config_$(GRADE).mk)

GRADE_REPLICA_VARS = NHU_VT="$(GRADE_VT)" REPLICA_ROUTE_ECO=1 \
  $(if $(GRADE_REPLICA_HOLD),ROUTE_ECO_HOLD_KEEP=$(GRADE_REPLICA_HOLD) ROUTE_ECO_HOLD_MARGIN=$(GRADE_REPLICA_HOLD)) REPLICA_BUILD=$(GRADE_REPLICA_BUILD) \
  REPLICA_CONFIG=$(NHU_ROOT)/flow/nhu_replica/config_$(GRADE).mk \
  REPLICA_SDC=$(NHU_ROOT)/constraints/nhu_replica_$(GRADE)_func.sdc \
  REPLICA_DESIGN=$(NHU_ROOT)/designs/nhu_replica_$(GRADE).json \
  REPLICA_PLACE_EXTRA=$(NHU_ROOT)/flow/nhu_replica/scan_in_buffers_grade.tcl \
  REPLICA_IMAGE=$(NHU_ROOT)/runs/nhu_replica_$(GRADE)_placed.png \
  REPLICA_ROUTED_IMAGE=$(NHU_ROOT)/runs/nhu_replica_$(GRADE)_routed.png

GRADE_TOP_VARS = NHU_VT="$(GRADE_VT)" TOP_ROUTE_ECO=1 TOP_SCAN_OUT_ECO=1 SCAN_OUT_BUFFER=BUFx2_ASAP7_75t_L \
  $(if $(GRADE_TOP_HOLD),ROUTE_ECO_HOLD_KEEP=$(GRADE_TOP_HOLD) ROUTE_ECO_HOLD_MARGIN=$(GRADE_TOP_HOLD)) TOP_BUILD=$(GRADE_TOP_BUILD) \
  TOP_CONFIG=$(NHU_ROOT)/flow/nhu_top/config_$(GRADE).mk \
  TOP_SDC=$(NHU_ROOT)/constraints/nhu_top_$(GRADE)_func.sdc \
  TOP_DESIGN=$(NHU_ROOT)/designs/nhu_top_$(GRADE).json \
  TOP_REPLICA_VIEWS=$(GRADE_REPLICA_BUILD)/views \
  TOP_REPLICA_GDS=$(GRADE_REPLICA_BUILD)/final/nhu_replica.gds \
  TOP_IMAGE=$(NHU_ROOT)/runs/nhu_top_$(GRADE)_placed.png \
  TOP_ROUTED_IMAGE=$(NHU_ROOT)/runs/nhu_top_$(GRADE)_routed.png \
  TOP_SMALL_IMAGE=$(NHU_ROOT)/runs/nhu_top_$(GRADE).png

GRADE_MAKE = $(MAKE) --no-print-directory -f $(NHU_ROOT)/Makefile

%-replica-1200:
	$(GRADE_MAKE) $*-replica $(GRADE_REPLICA_VARS)

# the top is built from the release 1.1 copy of the sources
%-top-1200: eco-src
	$(GRADE_MAKE) $*-top $(GRADE_TOP_VARS)
