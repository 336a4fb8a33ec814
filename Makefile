# Humboldt-MLD implementation flow, one level and revision a run

LEVEL ?= mld_port
REV ?= a
NUM_THREADS ?= 4

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

ifeq ($(filter $(LEVEL),mld_port mld_top),)
$(error LEVEL must be mld_port or mld_top)
endif
ifeq ($(filter $(REV),a b),)
$(error REV must be a or b)
endif

comma := ,
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
# Stages run one at a time; each tool run takes NUM_THREADS itself.
.NOTPARALLEL:

# Outputs
# The synthesized and scan-inserted netlist is shared by both revisions.
NETLIST_DIR := build/$(LEVEL)
RUN_DIR := build/$(LEVEL)-$(REV)
VIEW_DIR := $(RUN_DIR)/views
PARTITION_VIEW_DIR := build/mld_port-$(REV)/views

# Each level's RTL is the file list of its design description, so a change
# to the top's own RTL leaves the partition's stages as they are.
RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(LEVEL).json)
ifeq ($(RTL_FILES),)
$(error no RTL files read from designs/$(LEVEL).json)
endif
SETTINGS := flow/settings/common.tcl flow/settings/$(LEVEL).tcl
SDC := flow/constraints/$(LEVEL).sdc

export LEVEL REV NUM_THREADS NETLIST_DIR RUN_DIR VIEW_DIR PARTITION_VIEW_DIR RTL_FILES SDC
export FLOW_DIR := flow

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit
TOOLS = $(shell $(YOSYS) -V) $(shell $(OPENROAD) -version)

# Stage inputs
# A stage reruns when the content of its inputs changes. The digest file is
# rewritten only then, so fresh checkouts with new file dates rebuild nothing.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(TOOLS) $(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: synth scan floorplan pdn place views check clean FORCE
FORCE:

synth: $(NETLIST_DIR)/synth.v
scan: $(NETLIST_DIR)/scan.v
floorplan: $(RUN_DIR)/floorplan.odb
pdn: $(RUN_DIR)/pdn.odb
place: $(RUN_DIR)/place.odb
check: $(RUN_DIR)/reports/check_floorplan.txt

# Synthesis
$(NETLIST_DIR)/synth.digest: FORCE
	$(call digest,$(RTL_FILES) $(SETTINGS) flow/scripts/synth.tcl)

# Runs of both revisions share the netlist, so its stages take a lock.
$(NETLIST_DIR)/synth.v: $(NETLIST_DIR)/synth.digest
	@mkdir -p $(@D)/logs
	flock $(@D)/.lock $(YOSYS) -q -l $(@D)/logs/synth.log -c flow/scripts/synth.tcl
	@grep -A0 "cells$$" $(@D)/reports/synth_stat.txt | head -1 | awk '{print "$(LEVEL) synthesized: " $$1 " cells"}'

# Scan insertion
# The top's scan step links the partitions through a pin-only stub made from
# the partition's netlist, so it does not wait for a placed partition.
SCAN_INPUTS := $(NETLIST_DIR)/synth.v
ifeq ($(LEVEL),mld_top)
SCAN_INPUTS += $(NETLIST_DIR)/mld_port_stub.lef

build/mld_port/synth.v: FORCE
	$(MAKE) --no-print-directory synth LEVEL=mld_port

$(NETLIST_DIR)/mld_port_stub.lef: build/mld_port/synth.v flow/scripts/stub_lef.py
	$(PYTHON) flow/scripts/stub_lef.py build/mld_port/synth.v > $@
endif

$(NETLIST_DIR)/scan.digest: $(SCAN_INPUTS) FORCE
	$(call digest,$(SCAN_INPUTS) $(SETTINGS) flow/scripts/scan.tcl flow/scripts/kit.tcl)

$(NETLIST_DIR)/scan.v: $(NETLIST_DIR)/scan.digest
	flock $(@D)/.lock $(OPENROAD_RUN) -log $(@D)/logs/scan.log flow/scripts/scan.tcl

# Partition views for the top
# The partition is built with the stage defaults, whatever the top's run sets.
PARTITION_DEFAULTS := ROUTE_ITERATIONS=64 ECO_REPAIR=1 ECO_PASSES=2
ifeq ($(LEVEL),mld_top)
PARTITION_VIEWS := $(PARTITION_VIEW_DIR)/mld_port.lef $(PARTITION_VIEW_DIR)/mld_port_slow.lib $(PARTITION_VIEW_DIR)/mld_port_fast.lib

$(PARTITION_VIEWS) $(PARTITION_VIEW_DIR)/mld_port_typical.lib: FORCE
	$(MAKE) --no-print-directory views LEVEL=mld_port REV=$(REV) $(PARTITION_DEFAULTS)
endif

# Floorplan
$(RUN_DIR)/floorplan.digest: $(NETLIST_DIR)/scan.v $(PARTITION_VIEWS) FORCE
	$(call digest,$(NETLIST_DIR)/scan.v $(filter %.lef,$(PARTITION_VIEWS)) $(SETTINGS) flow/scripts/floorplan.tcl flow/scripts/kit.tcl)

$(RUN_DIR)/floorplan.odb: $(RUN_DIR)/floorplan.digest
	@mkdir -p $(@D)/logs
	$(OPENROAD_RUN) -log $(@D)/logs/floorplan.log flow/scripts/floorplan.tcl

# Power grid
$(RUN_DIR)/pdn.digest: $(RUN_DIR)/floorplan.odb FORCE
	$(call digest,$(RUN_DIR)/floorplan.odb $(SETTINGS) flow/scripts/pdn.tcl)

$(RUN_DIR)/pdn.odb: $(RUN_DIR)/pdn.digest
	$(OPENROAD_RUN) -log $(@D)/logs/pdn.log flow/scripts/pdn.tcl

# Placement
$(RUN_DIR)/place.digest: $(RUN_DIR)/pdn.odb $(PARTITION_VIEWS) FORCE
	$(call digest,$(RUN_DIR)/pdn.odb $(PARTITION_VIEWS) $(SDC) $(SETTINGS) flow/scripts/place.tcl flow/scripts/kit.tcl)

$(RUN_DIR)/place.odb: $(RUN_DIR)/place.digest
	$(OPENROAD_RUN) -log $(@D)/logs/place.log flow/scripts/place.tcl

# Clock tree
.PHONY: cts grt
cts: $(RUN_DIR)/cts.odb

$(RUN_DIR)/cts.digest: $(RUN_DIR)/place.odb FORCE
	$(call digest,$(RUN_DIR)/place.odb $(PARTITION_VIEWS) $(SDC) $(SETTINGS) flow/scripts/cts.tcl flow/scripts/kit.tcl)

$(RUN_DIR)/cts.odb: $(RUN_DIR)/cts.digest
	$(OPENROAD_RUN) -log $(@D)/logs/cts.log flow/scripts/cts.tcl

# Global route
grt: $(RUN_DIR)/grt.odb

$(RUN_DIR)/grt.digest: $(RUN_DIR)/cts.odb FORCE
	$(call digest,$(RUN_DIR)/cts.odb $(PARTITION_VIEWS) $(SDC) $(SETTINGS) flow/scripts/grt.tcl flow/scripts/grt_capacity.tcl flow/scripts/kit.tcl)

$(RUN_DIR)/grt.odb: $(RUN_DIR)/grt.digest
	$(OPENROAD_RUN) -log $(@D)/logs/grt.log flow/scripts/grt.tcl

# Detailed route and fill
.PHONY: route final gds
route: $(RUN_DIR)/route.odb

# The router stops after ROUTE_ITERATIONS passes, markers or not.
ROUTE_ITERATIONS ?= 64
export ROUTE_ITERATIONS

$(RUN_DIR)/route.digest: $(RUN_DIR)/grt.odb FORCE
	$(call digest,$(RUN_DIR)/grt.odb $(SETTINGS) flow/scripts/route.tcl flow/scripts/kit.tcl,ROUTE_ITERATIONS=$(ROUTE_ITERATIONS))

$(RUN_DIR)/route.odb: $(RUN_DIR)/route.digest
	$(OPENROAD_RUN) -log $(@D)/logs/route.log flow/scripts/route.tcl

# Timing ECO on the routed database, and fill
.PHONY: eco
eco: $(RUN_DIR)/eco.odb

# ECO_REPAIR = 0 skips the timing repair and its reroute, and only fills.
ECO_REPAIR ?= 1
export ECO_REPAIR

# The top's ECO reroutes only the nets that it touched (eco_top.tcl); the
# partitions keep eco.tcl, with which they were signed off.
ECO_SCRIPT := flow/scripts/$(if $(filter mld_top,$(LEVEL)),eco_top.tcl,eco.tcl)
# The top's second pass has a script of its own (eco_top_refine.tcl, with
# the net bookkeeping of eco_nets.tcl), so that the first pass keeps its
# script and its stage.
ECO2_SCRIPTS := $(if $(filter mld_top,$(LEVEL)),flow/scripts/eco_top_refine.tcl flow/scripts/eco_nets.tcl,$(ECO_SCRIPT))

$(RUN_DIR)/eco.digest: $(RUN_DIR)/route.odb $(PARTITION_VIEWS) FORCE
	$(call digest,$(RUN_DIR)/route.odb $(PARTITION_VIEWS) $(SDC) $(SETTINGS) $(ECO_SCRIPT) flow/scripts/grt_capacity.tcl flow/scripts/extract.tcl flow/scripts/kit.tcl,ECO_REPAIR=$(ECO_REPAIR))

$(RUN_DIR)/eco.odb: $(RUN_DIR)/eco.digest
	ECO_IN=route ECO_OUT=eco $(OPENROAD_RUN) -log $(@D)/logs/eco.log $(ECO_SCRIPT)

# Last misses by threshold voltage alone, on the rerouted wires
.PHONY: eco_vt
eco_vt: $(RUN_DIR)/eco_vt.odb

$(RUN_DIR)/eco_vt.digest: $(RUN_DIR)/eco.odb $(PARTITION_VIEWS) FORCE
	$(call digest,$(RUN_DIR)/eco.odb $(PARTITION_VIEWS) $(SDC) $(SETTINGS) flow/scripts/eco_vt.tcl flow/scripts/grt_capacity.tcl flow/scripts/kit.tcl)

$(RUN_DIR)/eco_vt.odb: $(RUN_DIR)/eco_vt.digest
	VT_IN=eco VT_OUT=eco_vt $(OPENROAD_RUN) -log $(@D)/logs/eco_vt.log flow/scripts/eco_vt.tcl
	VT_IN=eco VT_OUT=eco_vt ECO_VT_APPLY=1 $(OPENROAD_RUN) -log $(@D)/logs/eco_vt_apply.log flow/scripts/eco_vt.tcl

# Second ECO pass on the rerouted wires, with the top's clock leaves mended,
# and its threshold-voltage stage. A block that needs nothing more keeps its
# wires; the pass then only fills again.
.PHONY: eco2 eco2_vt
eco2: $(RUN_DIR)/eco2.odb
eco2_vt: $(RUN_DIR)/eco2_vt.odb

$(RUN_DIR)/eco2.digest: $(RUN_DIR)/eco_vt.odb $(PARTITION_VIEWS) FORCE
	$(call digest,$(RUN_DIR)/eco_vt.odb $(PARTITION_VIEWS) $(SDC) $(SETTINGS) $(ECO2_SCRIPTS) flow/scripts/grt_capacity.tcl flow/scripts/extract.tcl flow/scripts/kit.tcl,ECO_REPAIR=$(ECO_REPAIR))

$(RUN_DIR)/eco2.odb: $(RUN_DIR)/eco2.digest
	ECO_IN=eco_vt ECO_OUT=eco2 $(OPENROAD_RUN) -log $(@D)/logs/eco2.log $(firstword $(ECO2_SCRIPTS))

$(RUN_DIR)/eco2_vt.digest: $(RUN_DIR)/eco2.odb $(PARTITION_VIEWS) FORCE
	$(call digest,$(RUN_DIR)/eco2.odb $(PARTITION_VIEWS) $(SDC) $(SETTINGS) flow/scripts/eco_vt.tcl flow/scripts/grt_capacity.tcl flow/scripts/kit.tcl)

$(RUN_DIR)/eco2_vt.odb: $(RUN_DIR)/eco2_vt.digest
	VT_IN=eco2 VT_OUT=eco2_vt $(OPENROAD_RUN) -log $(@D)/logs/eco2_vt.log flow/scripts/eco_vt.tcl
	VT_IN=eco2 VT_OUT=eco2_vt ECO_VT_APPLY=1 $(OPENROAD_RUN) -log $(@D)/logs/eco2_vt_apply.log flow/scripts/eco_vt.tcl

# Third ECO pass of the top on the second pass's rerouted wires, with no
# clock edit (eco_top_last.tcl), and its threshold-voltage stage. The
# partitions have no third pass.
.PHONY: eco3 eco3_vt
eco3: $(RUN_DIR)/eco3.odb
eco3_vt: $(RUN_DIR)/eco3_vt.odb
ECO3_SCRIPTS := flow/scripts/eco_top_last.tcl flow/scripts/eco_nets.tcl flow/scripts/eco_route_run.tcl flow/scripts/eco_route.tcl
# Setup margin of the third pass's repairs, in ps (eco_top_last.tcl)
ECO_SETUP_MARGIN ?= 20
export ECO_SETUP_MARGIN
# Nets whose wires the third and fourth passes destroy and route again
# besides the edited ones (eco_route_run.tcl): a net that a route run of the
# pass stopped on with DRT-1231 would join the list anyway, and every run
# starts from the same database, so naming it here only spares that run.
# Not part of the digests, since the routed result is the same.
ECO3_ROUTE_EXTRA_NETS ?=
ECO4_ROUTE_EXTRA_NETS ?=

$(RUN_DIR)/eco3.digest: $(RUN_DIR)/eco2_vt.odb $(PARTITION_VIEWS) FORCE
	@test "$(LEVEL)" = mld_top || { echo "ECO_PASSES = 3 is the top's only; the partition takes 2"; exit 1; }
	$(call digest,$(RUN_DIR)/eco2_vt.odb $(PARTITION_VIEWS) $(SDC) $(SETTINGS) $(ECO3_SCRIPTS) flow/scripts/grt_capacity.tcl flow/scripts/extract.tcl flow/scripts/kit.tcl,ECO_REPAIR=$(ECO_REPAIR) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN))

$(RUN_DIR)/eco3.odb: $(RUN_DIR)/eco3.digest
	ECO_IN=eco2_vt ECO_OUT=eco3 ECO_ROUTE_EXTRA_NETS='$(ECO3_ROUTE_EXTRA_NETS)' $(OPENROAD_RUN) -log $(@D)/logs/eco3.log $(firstword $(ECO3_SCRIPTS))

$(RUN_DIR)/eco3_vt.digest: $(RUN_DIR)/eco3.odb $(PARTITION_VIEWS) FORCE
	$(call digest,$(RUN_DIR)/eco3.odb $(PARTITION_VIEWS) $(SDC) $(SETTINGS) flow/scripts/eco_vt.tcl flow/scripts/grt_capacity.tcl flow/scripts/kit.tcl)

$(RUN_DIR)/eco3_vt.odb: $(RUN_DIR)/eco3_vt.digest
	VT_IN=eco3 VT_OUT=eco3_vt $(OPENROAD_RUN) -log $(@D)/logs/eco3_vt.log flow/scripts/eco_vt.tcl
	VT_IN=eco3 VT_OUT=eco3_vt ECO_VT_APPLY=1 $(OPENROAD_RUN) -log $(@D)/logs/eco3_vt_apply.log flow/scripts/eco_vt.tcl

# Fourth ECO pass of the top on the third pass's rerouted wires, with the
# edited nets estimated at ECO_WIRE_SCALE times the platform's wire RC
# (eco_top_repair.tcl), and its threshold-voltage stage.
.PHONY: eco4 eco4_vt
eco4: $(RUN_DIR)/eco4.odb
eco4_vt: $(RUN_DIR)/eco4_vt.odb
ECO4_SCRIPTS := flow/scripts/eco_top_repair.tcl flow/scripts/eco_nets.tcl flow/scripts/eco_route_run.tcl flow/scripts/eco_route.tcl
# Wire RC scale of the fourth pass's estimate (eco_top_repair.tcl)
ECO_WIRE_SCALE ?= 1.51
export ECO_WIRE_SCALE

$(RUN_DIR)/eco4.digest: $(RUN_DIR)/eco3_vt.odb $(PARTITION_VIEWS) FORCE
	@test "$(LEVEL)" = mld_top || { echo "ECO_PASSES = 4 is the top's only; the partition takes 2"; exit 1; }
	$(call digest,$(RUN_DIR)/eco3_vt.odb $(PARTITION_VIEWS) $(SDC) $(SETTINGS) $(ECO4_SCRIPTS) flow/scripts/grt_capacity.tcl flow/scripts/extract.tcl flow/scripts/kit.tcl,ECO_REPAIR=$(ECO_REPAIR) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_WIRE_SCALE=$(ECO_WIRE_SCALE))

$(RUN_DIR)/eco4.odb: $(RUN_DIR)/eco4.digest
	ECO_IN=eco3_vt ECO_OUT=eco4 ECO_ROUTE_EXTRA_NETS='$(ECO4_ROUTE_EXTRA_NETS)' $(OPENROAD_RUN) -log $(@D)/logs/eco4.log $(firstword $(ECO4_SCRIPTS))

$(RUN_DIR)/eco4_vt.digest: $(RUN_DIR)/eco4.odb $(PARTITION_VIEWS) FORCE
	$(call digest,$(RUN_DIR)/eco4.odb $(PARTITION_VIEWS) $(SDC) $(SETTINGS) flow/scripts/eco_vt.tcl flow/scripts/grt_capacity.tcl flow/scripts/kit.tcl)

$(RUN_DIR)/eco4_vt.odb: $(RUN_DIR)/eco4_vt.digest
	VT_IN=eco4 VT_OUT=eco4_vt $(OPENROAD_RUN) -log $(@D)/logs/eco4_vt.log flow/scripts/eco_vt.tcl
	VT_IN=eco4 VT_OUT=eco4_vt ECO_VT_APPLY=1 $(OPENROAD_RUN) -log $(@D)/logs/eco4_vt_apply.log flow/scripts/eco_vt.tcl

# Fifth ECO pass of the top on the fourth pass's rerouted wires: repeaters
# on clock nets with slow far loads, then the fourth pass's repairs
# (eco_top_clock.tcl), and its threshold-voltage stage.
.PHONY: eco5 eco5_vt
eco5: $(RUN_DIR)/eco5.odb
eco5_vt: $(RUN_DIR)/eco5_vt.odb
ECO5_SCRIPTS := flow/scripts/eco_top_clock.tcl flow/scripts/eco_nets.tcl flow/scripts/eco_route_run.tcl flow/scripts/eco_route.tcl
ECO5_ROUTE_EXTRA_NETS ?=

$(RUN_DIR)/eco5.digest: $(RUN_DIR)/eco4_vt.odb $(PARTITION_VIEWS) FORCE
	@test "$(LEVEL)" = mld_top || { echo "ECO_PASSES = 5 is the top's only; the partition takes 2"; exit 1; }
	$(call digest,$(RUN_DIR)/eco4_vt.odb $(PARTITION_VIEWS) $(SDC) $(SETTINGS) $(ECO5_SCRIPTS) flow/scripts/grt_capacity.tcl flow/scripts/extract.tcl flow/scripts/kit.tcl,ECO_REPAIR=$(ECO_REPAIR) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_WIRE_SCALE=$(ECO_WIRE_SCALE))

$(RUN_DIR)/eco5.odb: $(RUN_DIR)/eco5.digest
	ECO_IN=eco4_vt ECO_OUT=eco5 ECO_ROUTE_EXTRA_NETS='$(ECO5_ROUTE_EXTRA_NETS)' $(OPENROAD_RUN) -log $(@D)/logs/eco5.log $(firstword $(ECO5_SCRIPTS))

$(RUN_DIR)/eco5_vt.digest: $(RUN_DIR)/eco5.odb $(PARTITION_VIEWS) FORCE
	$(call digest,$(RUN_DIR)/eco5.odb $(PARTITION_VIEWS) $(SDC) $(SETTINGS) flow/scripts/eco_vt.tcl flow/scripts/grt_capacity.tcl flow/scripts/kit.tcl)

$(RUN_DIR)/eco5_vt.odb: $(RUN_DIR)/eco5_vt.digest
	VT_IN=eco5 VT_OUT=eco5_vt $(OPENROAD_RUN) -log $(@D)/logs/eco5_vt.log flow/scripts/eco_vt.tcl
	VT_IN=eco5 VT_OUT=eco5_vt ECO_VT_APPLY=1 $(OPENROAD_RUN) -log $(@D)/logs/eco5_vt_apply.log flow/scripts/eco_vt.tcl

# Sixth ECO pass of the top: hold repair on the fifth pass's rerouted
# wires (eco_top_hold.tcl), and its threshold-voltage stage.
.PHONY: eco6 eco6_vt
eco6: $(RUN_DIR)/eco6.odb
eco6_vt: $(RUN_DIR)/eco6_vt.odb
ECO6_SCRIPTS := flow/scripts/eco_top_hold.tcl flow/scripts/eco_nets.tcl flow/scripts/eco_route_run.tcl flow/scripts/eco_route.tcl
ECO6_ROUTE_EXTRA_NETS ?=

$(RUN_DIR)/eco6.digest: $(RUN_DIR)/eco5_vt.odb $(PARTITION_VIEWS) FORCE
	@test "$(LEVEL)" = mld_top || { echo "ECO_PASSES = 6 is the top's only; the partition takes 2"; exit 1; }
	$(call digest,$(RUN_DIR)/eco5_vt.odb $(PARTITION_VIEWS) $(SDC) $(SETTINGS) $(ECO6_SCRIPTS) flow/scripts/grt_capacity.tcl flow/scripts/extract.tcl flow/scripts/kit.tcl,ECO_REPAIR=$(ECO_REPAIR) ECO_WIRE_SCALE=$(ECO_WIRE_SCALE))

$(RUN_DIR)/eco6.odb: $(RUN_DIR)/eco6.digest
	ECO_IN=eco5_vt ECO_OUT=eco6 ECO_ROUTE_EXTRA_NETS='$(ECO6_ROUTE_EXTRA_NETS)' $(OPENROAD_RUN) -log $(@D)/logs/eco6.log $(firstword $(ECO6_SCRIPTS))

$(RUN_DIR)/eco6_vt.digest: $(RUN_DIR)/eco6.odb $(PARTITION_VIEWS) FORCE
	$(call digest,$(RUN_DIR)/eco6.odb $(PARTITION_VIEWS) $(SDC) $(SETTINGS) flow/scripts/eco_vt.tcl flow/scripts/grt_capacity.tcl flow/scripts/kit.tcl)

$(RUN_DIR)/eco6_vt.odb: $(RUN_DIR)/eco6_vt.digest
	VT_IN=eco6 VT_OUT=eco6_vt $(OPENROAD_RUN) -log $(@D)/logs/eco6_vt.log flow/scripts/eco_vt.tcl
	VT_IN=eco6 VT_OUT=eco6_vt ECO_VT_APPLY=1 $(OPENROAD_RUN) -log $(@D)/logs/eco6_vt_apply.log flow/scripts/eco_vt.tcl

# Extraction, final timing, netlist, DEF and SPEF
# ECO_PASSES = 1 takes the first pass and its threshold-voltage stage to the
# final stage, without the second pass and its full reroute (the top's
# second pass in revision A lost hold on its delay buffers, signoff-top-a4
# against signoff-top-a3). ECO_PASSES = 3 to 6 add the top's later
# passes; the top takes six unless told (the clock-net faults of
# signoff-top-a11 after four, and a hold miss after the fifth's clock edit),
# the partition two.
ECO_PASSES ?= $(if $(filter mld_top,$(LEVEL)),6,2)
ifeq ($(filter $(ECO_PASSES),1 2 3 4 5 6),)
$(error ECO_PASSES must be 1 to 6)
endif
FINAL_IN := $(if $(filter 1,$(ECO_PASSES)),eco_vt,$(if $(filter 2,$(ECO_PASSES)),eco2_vt,eco$(ECO_PASSES)_vt))
export ECO_PASSES
final: $(RUN_DIR)/final.odb

$(RUN_DIR)/final.digest: $(RUN_DIR)/$(FINAL_IN).odb $(PARTITION_VIEWS) FORCE
	$(call digest,$(RUN_DIR)/$(FINAL_IN).odb $(PARTITION_VIEWS) $(SDC) $(SETTINGS) flow/scripts/final.tcl flow/scripts/kit.tcl,$(if $(filter 1 3 4 5 6,$(ECO_PASSES)),ECO_PASSES=$(ECO_PASSES)))

$(RUN_DIR)/final.odb: $(RUN_DIR)/final.digest
	FINAL_IN=$(FINAL_IN) $(OPENROAD_RUN) -log $(@D)/logs/final.log flow/scripts/final.tcl

$(RUN_DIR)/final.def $(RUN_DIR)/final.v $(RUN_DIR)/final.spef $(RUN_DIR)/final.sdc: $(RUN_DIR)/final.odb

# GDS
# The kit's fakeregfiles come without a layout, so their cells stay empty.
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_INPUTS := $(KIT_GDS)
GDS_LEFS := $(KIT_LEFS)
ifeq ($(LEVEL),mld_top)
GDS_INPUTS += build/mld_port-$(REV)/final.gds
GDS_LEFS += $(PARTITION_VIEW_DIR)/mld_port.lef
endif
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),$(PYTHON))

gds: $(RUN_DIR)/final.gds

# Made again when the content of its inputs changes, not their dates: a
# fresh checkout must not write a GDS that no sign-off run has judged.
$(RUN_DIR)/gds.digest: $(RUN_DIR)/final.def $(GDS_INPUTS) FORCE
	$(call digest,$(RUN_DIR)/final.def $(GDS_INPUTS) $(GDS_LEFS) $(PLATFORM_DIR)/KLayout/asap7.lyt flow/scripts/gds.py)

$(RUN_DIR)/final.gds: $(RUN_DIR)/gds.digest
	$(PYTHON_KLAYOUT) flow/scripts/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--def $(RUN_DIR)/final.def --top $(LEVEL) --lef $(GDS_LEFS) --gds $(GDS_INPUTS) \
		--allow-empty 'fakeregfile_.*' --out $@ 2>&1 | tee $(RUN_DIR)/logs/gds.log

# Picture of the routed layout for the run records (metal layers only)
.PHONY: picture
picture: $(RUN_DIR)/final.gds
	$(PYTHON_KLAYOUT) scripts/gds_png.py $< $(PLATFORM_DIR)/KLayout/asap7.lyp runs/$(LEVEL)-$(REV)_route.png \
		$(if $(filter mld_top,$(LEVEL)),900 M2$(comma)M3$(comma)M4$(comma)M5$(comma)M6$(comma)M7,300)

# Global-route demand per gcell and the strip's spread, from the route guides
.PHONY: congestion
congestion: $(RUN_DIR)/grt.odb
	$(OPENROAD) -python -no_init -no_splash scripts/congestion_png.py $< runs/$(LEVEL)-$(REV)_congestion.png \
		$(if $(filter mld_top,$(LEVEL)),50,)

ifeq ($(LEVEL),mld_top)
build/mld_port-$(REV)/final.gds: FORCE
	$(MAKE) --no-print-directory gds LEVEL=mld_port REV=$(REV) $(PARTITION_DEFAULTS)
endif

# Partition timing views and abstract
# Each corner's view is written in a session of its own, from the routed
# partition with its extracted parasitics.
views: $(VIEW_DIR)/$(LEVEL).lef $(VIEW_DIR)/$(LEVEL)_slow.lib

# The top's views read its partitions' views of the same corner.
TOP_VIEW_INPUTS := $(if $(filter mld_top,$(LEVEL)),$(PARTITION_VIEWS) $(PARTITION_VIEW_DIR)/mld_port_typical.lib)

$(VIEW_DIR)/views.digest: $(RUN_DIR)/final.odb $(TOP_VIEW_INPUTS) FORCE
	$(call digest,$(RUN_DIR)/final.odb $(RUN_DIR)/final.spef $(TOP_VIEW_INPUTS) $(SDC) $(SETTINGS) flow/scripts/views.tcl flow/scripts/kit.tcl)

$(VIEW_DIR)/$(LEVEL)_slow.lib: $(VIEW_DIR)/views.digest
	VIEW_CORNER=SS $(OPENROAD_RUN) -log $(RUN_DIR)/logs/views_slow.log flow/scripts/views.tcl
	VIEW_CORNER=TT $(OPENROAD_RUN) -log $(RUN_DIR)/logs/views_typical.log flow/scripts/views.tcl
	VIEW_CORNER=FF $(OPENROAD_RUN) -log $(RUN_DIR)/logs/views_fast.log flow/scripts/views.tcl

$(VIEW_DIR)/$(LEVEL).lef: $(VIEW_DIR)/$(LEVEL)_slow.lib

# Hand-off files beside the views: the SDC of each mode and corner (the
# SRAMs' derates differ by corner) and the SPEF of each corner. ASAP7 has one
# set of RC rules, so the three SPEF files are one extraction under each
# corner's name. GDS and netlist stay where make gds and make final leave them
# (README, Hand-off).
HAND_OFF_SDC := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(VIEW_DIR)/$(LEVEL)_$(mode)_$(corner).sdc))

.PHONY: hand-off
hand-off: views $(HAND_OFF_SDC) $(foreach corner,SS TT FF,$(VIEW_DIR)/$(LEVEL)_$(corner).spef) $(RUN_DIR)/final.gds

$(VIEW_DIR)/$(LEVEL)_func_%.sdc $(VIEW_DIR)/$(LEVEL)_shift_%.sdc: $(VIEW_DIR)/views.digest flow/scripts/hand_off.tcl
	HAND_OFF_MODE=func HAND_OFF_CORNER=$* $(OPENROAD_RUN) -log $(RUN_DIR)/logs/hand_off_func_$*.log flow/scripts/hand_off.tcl
	HAND_OFF_MODE=shift HAND_OFF_CORNER=$* $(OPENROAD_RUN) -log $(RUN_DIR)/logs/hand_off_shift_$*.log flow/scripts/hand_off.tcl

$(VIEW_DIR)/$(LEVEL)_%.spef: $(RUN_DIR)/final.spef
	cp $< $@

# Floorplan and scan targets on the placed partition
$(RUN_DIR)/reports/check_floorplan.txt: $(RUN_DIR)/place.odb flow/scripts/check_floorplan.tcl $(SETTINGS)
	$(OPENROAD_RUN) -log $(RUN_DIR)/logs/check_floorplan.log flow/scripts/check_floorplan.tcl

clean:
	rm -rf $(NETLIST_DIR) $(RUN_DIR)

# Checks of every landing (README: test command)
.PHONY: ci
ci:
	NUM_THREADS=$(NUM_THREADS) scripts/ci.sh

# Own gate-level checks on the scan-inserted netlists of both levels
# With REV on the command line they read that revision's routed netlists as
# make gds left them, and build nothing, so a missing netlist fails the check.
.PHONY: scan-sim reset-sim sim-netlists
ifeq ($(origin REV),file)
SIM_OPTIONS :=
sim-netlists:
	$(MAKE) --no-print-directory scan LEVEL=mld_port
	$(MAKE) --no-print-directory scan LEVEL=mld_top
else
SIM_OPTIONS := --rev $(REV)
sim-netlists:
endif

scan-sim: sim-netlists
	$(PYTHON) tests/scan_shift/scan_sim.py $(SIM_OPTIONS) --jobs $(NUM_THREADS)

reset-sim: sim-netlists
	$(PYTHON) tests/reset_x/reset_sim.py $(SIM_OPTIONS)

# Sign-off of one revision from a clean checkout: both levels to GDS, the
# signoff command at each level and the project's own checks. Revision b
# also compares its pins with revision a, which must be built.
.PHONY: signoff
signoff:
	REV=$(REV) NUM_THREADS=$(NUM_THREADS) scripts/signoff.sh
