BUILD ?= build
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
export BUILD THREADS PDK_ROOT

YOSYS ?= yosys
OPENROAD ?= openroad

# RTL in the order that design.json gives, else the package first
RTL_FILES ?= $(shell if [ -f design.json ]; then \
  python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
  else echo rtl/hfb_pkg.sv $$(ls rtl/*.sv | grep -v hfb_pkg); fi)
export RTL_FILES

SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
KIT_VIEWS = $(foreach m,$(SRAMS),$(BUILD)/kit/$(m)_TT_1p8V_25C.lib $(BUILD)/kit/$(m).lef)

CONFIG = flow/config.tcl
SDC = constraints/func.sdc constraints/shift.sdc constraints/common.sdc
# The stages up to routing read the functional constraints only
FUNC_SDC = constraints/func.sdc constraints/common.sdc
LOGS = $(BUILD)/logs
STAMPS = $(BUILD)/stamps
SIGNOFF_CONFIG = signoff/muriqui_hfb.toml

RUN_OPENROAD = $(OPENROAD) -no_init -no_splash -exit
STAGES = synth floorplan scan macros pins pdn place cts route eco slow electrical balance closing final reroute touchup retouch finish views
FINAL = $(BUILD)/final/muriqui_hfb
VIEW_LIBS = $(BUILD)/views/muriqui_hfb_ss_100C_1v60.lib $(BUILD)/views/muriqui_hfb_ff_n40C_1v95.lib \
  $(BUILD)/views/muriqui_hfb_tt_025C_1v80.lib $(BUILD)/views/func.sdc $(BUILD)/views/shift.sdc

.PHONY: all $(STAGES) check check_floorplan check_views own_checks signoff ci clean FORCE
all: views

synth: $(BUILD)/synth/muriqui_hfb.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
macros: $(BUILD)/macros.odb
pins: $(BUILD)/pins.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
finish: $(FINAL).gds
views: $(VIEW_LIBS)
eco: $(BUILD)/eco_typical.odb
slow: $(BUILD)/eco_slow.odb
electrical: $(BUILD)/eco_electrical.odb
touchup: $(BUILD)/touchup/eco_electrical.odb
reroute: $(BUILD)/reroute.odb
retouch: $(BUILD)/retouch/second/reroute.odb
balance: $(BUILD)/balance/eco_skew.odb
closing: $(BUILD)/closing/eco_closing.odb
final: $(BUILD)/eco_final.odb
check: check_floorplan

$(LOGS):
	mkdir -p $@

# A stage runs again when the content of its inputs changes, not their dates. Each stage
# depends on a stamp of the checksums of its sources ($(2)) and of the stages before it
# ($(3)); the stamp is rewritten only when a checksum changes.
define stamp
$(STAMPS)/$(1).md5: FORCE | $(3) $(LOGS)
	@mkdir -p $$(@D)
	@md5sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# run-time SRAM views. The Liberty's 0.04 ns input limit, its table's last point, stops
# repair at the slow corner; the run-time copy holds every input pin to the
# specification's SRAM transition limit of 0.5 ns instead, so that placement's and the
# ECO's repair see it (OpenSTA applies a library's default limit to outputs only).
$(BUILD)/kit/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/^ *max_transition *: *0\.04 *; *$$/d' \
	  -e 's/^\( *\)direction *: *input *; *$$/&\n\1max_transition : 0.5 ;/' $< > $@

$(BUILD)/kit/%.lef: $(SRAM_DIR)/lef/%.lef
	mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

$(eval $(call stamp,synth,$(RTL_FILES) flow/synth.tcl $(CONFIG),$(KIT_VIEWS)))
$(BUILD)/synth/muriqui_hfb.v: $(STAMPS)/synth.md5
	$(YOSYS) -q -l $(LOGS)/synth.log -c flow/synth.tcl
	grep -A3 "Chip area" $(BUILD)/reports/synth_stat.txt

$(eval $(call stamp,floorplan,flow/floorplan.tcl $(CONFIG),$(BUILD)/synth/muriqui_hfb.v))
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.md5
	$(RUN_OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl

$(eval $(call stamp,scan,flow/scan.tcl $(CONFIG),$(BUILD)/floorplan.odb))
$(BUILD)/scan.odb: $(STAMPS)/scan.md5
	SCAN_STEP=replace $(RUN_OPENROAD) -log $(LOGS)/scan.log flow/scan.tcl

$(eval $(call stamp,macros,flow/macros.tcl $(CONFIG),$(BUILD)/scan.odb))
$(BUILD)/macros.odb: $(STAMPS)/macros.md5
	$(RUN_OPENROAD) -log $(LOGS)/macros.log flow/macros.tcl

$(eval $(call stamp,pins,flow/pins.tcl $(CONFIG),$(BUILD)/macros.odb))
$(BUILD)/pins.odb: $(STAMPS)/pins.md5
	$(RUN_OPENROAD) -log $(LOGS)/pins.log flow/pins.tcl

$(eval $(call stamp,pdn,flow/pdn.tcl $(CONFIG),$(BUILD)/pins.odb))
$(BUILD)/pdn.odb: $(STAMPS)/pdn.md5
	$(RUN_OPENROAD) -log $(LOGS)/pdn.log flow/pdn.tcl

# Global placement, scan stitching by location, repair and legalization, timing and the placement checks
$(eval $(call stamp,place,flow/place.tcl flow/scan.tcl flow/fanout.tcl $(CONFIG) $(FUNC_SDC),$(BUILD)/pdn.odb))
$(BUILD)/place.odb: $(STAMPS)/place.md5
	$(RUN_OPENROAD) -log $(LOGS)/place.log flow/place.tcl

# Tree, balance and repair at the slow corner, then hold repair at the fast corner
$(eval $(call stamp,cts_tree,flow/cts.tcl flow/fanout.tcl $(CONFIG) $(FUNC_SDC),$(BUILD)/place.odb))
$(BUILD)/cts_tree.odb: $(STAMPS)/cts_tree.md5
	CTS_STEP=tree $(RUN_OPENROAD) -log $(LOGS)/cts_tree.log flow/cts.tcl

$(eval $(call stamp,cts,flow/cts.tcl flow/fanout.tcl $(CONFIG) $(FUNC_SDC),$(BUILD)/cts_tree.odb))
$(BUILD)/cts.odb: $(STAMPS)/cts.md5
	CTS_STEP=hold $(RUN_OPENROAD) -log $(LOGS)/cts_hold.log flow/cts.tcl

# Global route with antenna repair, then detailed route on met1 to met4
$(eval $(call stamp,route,flow/route.tcl flow/guides.tcl $(CONFIG) $(FUNC_SDC),$(BUILD)/cts.odb))
$(BUILD)/route.odb: $(STAMPS)/route.md5
	$(RUN_OPENROAD) -log $(LOGS)/route.log flow/route.tcl

# Scripted ECO on the routed database, each session on its own extraction, in this order:
# clock skew within each domain at ss (delay cells ahead of early leaves), hold in mode
# shift at ss, hold at ff, hold at tt; then the balance stage across domains, the closing
# session (setup and hold at ss, then slew and capacitance at ss, after every session
# that adds cells: run full-19 left 640 slew misses at ss when the fast session's hold
# buffers came after that repair), the final session (hold at ff once more, with the
# antenna rounds) and the reroute stage. flow/eco.tcl says what each session repairs and
# flow/closing.tcl which sessions make antenna rounds.
ECO_FILES = flow/eco.sh flow/eco.tcl flow/closing.tcl flow/extract.tcl flow/eco_route.tcl flow/guides.tcl
$(eval $(call stamp,eco,$(ECO_FILES) $(CONFIG) $(SDC),$(BUILD)/route.odb))
# Each session is a target of its own, so that a build stopped in the ECO starts again at
# the session that was running (flow/eco.sh removes a session's database first and writes
# it last): run full-31 stopped in its sessions' routing (runs/full-31.rst).
$(BUILD)/eco_skew.odb: $(STAMPS)/eco.md5
	bash flow/eco.sh skew $(BUILD)/route.odb
$(BUILD)/eco_shift.odb: $(BUILD)/eco_skew.odb
	bash flow/eco.sh shift $<
$(BUILD)/eco_fast.odb: $(BUILD)/eco_shift.odb
	bash flow/eco.sh fast $<
$(BUILD)/eco_typical.odb: $(BUILD)/eco_fast.odb
	bash flow/eco.sh typical $<
# The slow and electrical sessions are no longer in the chain. The closing session
# repeats the slow session's setup and hold repair at ss after the balance stage, and then
# repairs slew and capacitance at ss after every session that adds cells; the routing
# stage repairs slew and capacitance with the same margins ahead of detailed routing. In
# run full-32 the electrical session rerouted 5,017 nets, whose detours cost setup that
# only the closing session could repair, and each of the two sessions is one more
# detailed-routing pass (12 and 40 min there). make slow and make electrical still build
# them on the shift and fast sessions' databases, outside the build.
$(BUILD)/eco_slow.odb: $(BUILD)/eco_shift.odb
	bash flow/eco.sh slow $<
$(BUILD)/eco_electrical.odb: $(BUILD)/eco_fast.odb
	bash flow/eco.sh electrical $<

# Skew between exchanging domains at ss, in build/balance (flow/balance.tcl): a delay cell
# ahead of each register clock pin that its partners in another domain lead by more than
# 0.5 ns. Run full-31's electrical session read clk_line -> clk_mem at 0.720 ns with
# clk_mem's own skew at 0.600 ns.
$(eval $(call stamp,balance,flow/balance.sh flow/balance.tcl $(ECO_FILES) $(CONFIG) $(SDC),$(BUILD)/eco_typical.odb))
$(BUILD)/balance/eco_skew.odb: $(STAMPS)/balance.md5
	mkdir -p $(BUILD)/balance/logs $(BUILD)/balance/reports
	ln -sfn ../kit $(BUILD)/balance/kit
	BUILD=$(BUILD)/balance bash flow/balance.sh $(BUILD)/eco_typical.odb

# The closing session (setup and hold at ss, as the slow session, then slew and
# capacitance at ss, as the electrical session; flow/eco.tcl) on the balanced database,
# in build/closing.
$(eval $(call stamp,closing,$(ECO_FILES) $(CONFIG) $(SDC),$(BUILD)/balance/eco_skew.odb))
$(BUILD)/closing/eco_closing.odb: $(STAMPS)/closing.md5
	mkdir -p $(BUILD)/closing/logs $(BUILD)/closing/reports
	ln -sfn ../kit $(BUILD)/closing/kit
	BUILD=$(BUILD)/closing bash flow/eco.sh closing $(BUILD)/balance/eco_skew.odb

# The final session: hold at ff once more, after the closing session's repair, and the
# antenna rounds (flow/closing.tcl)
$(BUILD)/eco_final.odb: $(BUILD)/closing/eco_closing.odb
	bash flow/eco.sh final $<

# The touch-up stage (the ECO's electrical session once more, at ss, on the final
# session's database, in build/touchup, with one antenna round) is no longer in the chain
# to the finish stage since the closing session repairs slew and capacitance at ss (it
# came in after run full-27, whose final session's repair at ff put in ten buf_1 that drove
# up to 505 fF on their routed wires); make touchup still builds it, outside the build.
$(eval $(call stamp,touchup,$(ECO_FILES) $(CONFIG) $(SDC),$(BUILD)/eco_final.odb))
$(BUILD)/touchup/eco_electrical.odb: $(STAMPS)/touchup.md5
	mkdir -p $(BUILD)/touchup/logs $(BUILD)/touchup/reports
	ln -sfn ../kit $(BUILD)/touchup/kit
	BUILD=$(BUILD)/touchup ECO_ANTENNA_ROUNDS=1 bash flow/eco.sh electrical $(BUILD)/eco_final.odb

# Nets whose guides the ECO's incremental global route laid across an SRAM macro are
# routed again on their own, globally and in detail; the stage fails on any marker left
# (run full-27's typical session left 86 markers on two such nets). With no such net, it
# routes once more when the final session's routing left markers or antenna misses. After
# its routing, up to four antenna rounds follow while nets break the antenna rule, each
# putting a diode beside every gate of those nets (flow/antenna.tcl); its log names the
# nets left.
$(eval $(call stamp,reroute,flow/reroute.sh flow/reroute.tcl flow/reroute_route.tcl flow/antenna.tcl flow/guides.tcl $(CONFIG),$(BUILD)/eco_final.odb))
$(BUILD)/reroute.odb: $(STAMPS)/reroute.md5
	REROUTE_INPUT=$(BUILD)/eco_final.odb REROUTE_INPUT_DRC=$(BUILD)/reports/route_drc_eco_final.rpt bash flow/reroute.sh

# The retouch stage, last in the chain ahead of the finish stage, in build/retouch: on the
# rerouted database, the balance stage once more (flow/balance.tcl), then the electrical
# session at ss (slew and capacitance on the extracted wires, flow/eco.tcl), then the
# reroute stage once more, twice. Run full-35 reached sign-off with 14 pins over the slew limit at
# ss, all on nets of buffers that the closing session put in and routed, which no session
# after it read at ss, and with clock_reset's mem_up 0.760 ns ahead of clk_mem's latest
# register. It costs five more detailed-routing passes, each on the few nets it changes.
$(eval $(call stamp,retouch,$(ECO_FILES) flow/balance.sh flow/balance.tcl flow/reroute.sh flow/reroute.tcl flow/reroute_route.tcl flow/antenna.tcl $(CONFIG) $(SDC),$(BUILD)/reroute.odb))
# Each step is a target of its own, as the ECO's sessions are, so that a stopped build
# starts again at the step that was running.
$(BUILD)/retouch/eco_skew.odb: $(STAMPS)/retouch.md5
	mkdir -p $(BUILD)/retouch/logs $(BUILD)/retouch/reports
	ln -sfn ../kit $(BUILD)/retouch/kit
	BUILD=$(BUILD)/retouch bash flow/balance.sh $(BUILD)/reroute.odb
$(BUILD)/retouch/eco_electrical.odb: $(BUILD)/retouch/eco_skew.odb
	BUILD=$(BUILD)/retouch bash flow/eco.sh electrical $<
$(BUILD)/retouch/reroute.odb: $(BUILD)/retouch/eco_electrical.odb
	BUILD=$(BUILD)/retouch REROUTE_INPUT=$< \
	  REROUTE_INPUT_DRC=$(BUILD)/retouch/reports/route_drc_eco_electrical.rpt bash flow/reroute.sh
# A second round of the electrical session and the reroute, in build/retouch/second: in
# run full-36 the first round's 16 nets were mended, but its new buffers' nets and the
# nets that its reroute moved left 15 pins over the limits at ss (2.04 ns, and 1.87 ns at
# an SRAM input), which only a later extraction reads.
$(BUILD)/retouch/second/eco_electrical.odb: $(BUILD)/retouch/reroute.odb
	mkdir -p $(BUILD)/retouch/second/logs $(BUILD)/retouch/second/reports
	ln -sfn ../../kit $(BUILD)/retouch/second/kit
	BUILD=$(BUILD)/retouch/second bash flow/eco.sh electrical $<
$(BUILD)/retouch/second/reroute.odb: $(BUILD)/retouch/second/eco_electrical.odb
	BUILD=$(BUILD)/retouch/second REROUTE_INPUT=$< \
	  REROUTE_INPUT_DRC=$(BUILD)/retouch/second/reports/route_drc_eco_electrical.rpt bash flow/reroute.sh

# Fill, final database, DEF, GDS and the layout picture. ECO=0 takes them from the routed
# database without the ECO and the reroutes, as run full-10 did.
ECO ?= 1
ifeq ($(ECO),1)
FINISH_SOURCE = $(BUILD)/retouch/second/reroute.odb
else
FINISH_SOURCE = $(BUILD)/route.odb
endif
export FINISH_INPUT = $(FINISH_SOURCE)
$(eval $(call stamp,finish,flow/finish.tcl flow/layout.py $(CONFIG),$(FINISH_SOURCE) $(KIT_VIEWS)))
$(FINAL).gds: $(STAMPS)/finish.md5
	$(RUN_OPENROAD) -log $(LOGS)/finish.log flow/finish.tcl

# Hand-off views, one corner a session; the typical one also writes the netlist and LEF,
# and each mode's SDC comes from a session of its own
$(eval $(call stamp,views,flow/views.tcl flow/view_ports.tcl flow/lib_ports.py $(CONFIG) $(SDC),$(FINAL).gds))
VIEW_PORTS_PATCH = python3 flow/lib_ports.py $@ $(basename $@).func.ports $(basename $@).shift.ports
$(BUILD)/views/muriqui_hfb_ss_100C_1v60.lib: $(STAMPS)/views.md5
	VIEW_CORNER=slow $(RUN_OPENROAD) -log $(LOGS)/views_slow.log flow/views.tcl
	VIEW_CORNER=slow VIEW_PORTS=shift $(RUN_OPENROAD) -log $(LOGS)/views_slow_shift.log flow/views.tcl
	$(VIEW_PORTS_PATCH)
$(BUILD)/views/muriqui_hfb_ff_n40C_1v95.lib: $(STAMPS)/views.md5
	VIEW_CORNER=fast $(RUN_OPENROAD) -log $(LOGS)/views_fast.log flow/views.tcl
	VIEW_CORNER=fast VIEW_PORTS=shift $(RUN_OPENROAD) -log $(LOGS)/views_fast_shift.log flow/views.tcl
	$(VIEW_PORTS_PATCH)
$(BUILD)/views/muriqui_hfb_tt_025C_1v80.lib: $(STAMPS)/views.md5
	VIEW_CORNER=typical $(RUN_OPENROAD) -log $(LOGS)/views_typical.log flow/views.tcl
	VIEW_CORNER=typical VIEW_PORTS=shift $(RUN_OPENROAD) -log $(LOGS)/views_typical_shift.log flow/views.tcl
	$(VIEW_PORTS_PATCH)
$(BUILD)/views/%.sdc: $(BUILD)/views/muriqui_hfb_tt_025C_1v80.lib
	VIEW_CORNER=typical VIEW_MODE=$* $(RUN_OPENROAD) -log $(LOGS)/views_$*.log flow/views.tcl

check_floorplan: $(BUILD)/scan.odb $(BUILD)/place.odb scripts/check_floorplan.tcl | $(LOGS)
	$(RUN_OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# Read-back of the hand-off views against the final layout, the block's own timing and
# the constraints, then the same check on damaged copies, each of which must fail
check_views: $(VIEW_LIBS)
	FINAL_ODB=$(FINAL).odb bash scripts/run_check_views.sh $(BUILD)/views
	FINAL_ODB=$(FINAL).odb bash tests/views/run_bad_cases.sh $(BUILD)/views

# The project's own checks on the final layout and netlist
own_checks: $(VIEW_LIBS)
	bash scripts/ci.sh \
	  "alignment=bash scripts/run_alignment.sh $(BUILD)/views/muriqui_hfb.v" \
	  "xcheck=bash scripts/run_xcheck.sh $(BUILD)/views/muriqui_hfb.v" \
	  "scan_shift=bash scripts/run_scan_shift.sh $(BUILD)/views/muriqui_hfb.v" \
	  "clock_skew=bash scripts/run_clock_skew.sh" \
	  "clock_slew=bash scripts/run_clock_slew.sh" \
	  "sram_slew=SPEF=$(BUILD)/views/muriqui_hfb_ss_100C_1v60.spef ODB=$(BUILD)/final/muriqui_hfb.odb $(OPENROAD) -no_init -no_splash -exit scripts/sram_slew.tcl" \
	  "clock_reach=ODB=$(BUILD)/final/muriqui_hfb.odb $(OPENROAD) -no_init -no_splash -exit scripts/clock_reach.tcl" \
	  "bounds=WORK=$(BUILD)/checks/bounds bash tests/bounds/run_bounds.sh" \
	  "shift_capture=bash scripts/run_shift_capture.sh" \
	  "floorplan=$(MAKE) --no-print-directory check_floorplan" \
	  "views=$(MAKE) --no-print-directory check_views"

# Whole sign-off from a clean checkout: every stage to GDS and views, then the command and
# our checks side by side. RECORD=1 renews runs/signoff.csv.
RECORD ?= 0
SIGNOFF_RECORD = $(if $(filter 1,$(RECORD)),--record,)
signoff: $(VIEW_LIBS)
	rm -f $(LOGS)/own_checks.status
	( $(MAKE) --no-print-directory own_checks > $(LOGS)/own_checks.log 2>&1 ; \
	  echo $$? > $(LOGS)/own_checks.status ) & \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) -j $(THREADS) ; status=$$? ; wait ; \
	  cat $(LOGS)/own_checks.log ; own=$$(cat $(LOGS)/own_checks.status 2>/dev/null || echo 1) ; \
	  [ $$status -eq 0 ] && [ $$own -eq 0 ]

# The README's test command
ci:
	bash scripts/ci.sh \
	  "function=signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff_function" \
	  "rtl_checks=bash scripts/run_alignment.sh && bash tests/alignment/run_bad_cases.sh && bash scripts/run_xcheck.sh && bash tests/xstart/run_xstart.sh && bash tests/lib_ports/run_lib_ports.sh && bash tests/reroute/run_marker_count.sh && bash tests/reroute/run_antenna_nets.sh" \
	  "ports=bash tests/ports/run_ports.sh && bash tests/ports/run_ports.sh --bad-cases" \
	  "place=$(MAKE) --no-print-directory place" \
	  "early=signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.odb -j $(THREADS)" \
	  "shift_capture=bash scripts/test_shift_capture.sh $(BUILD)/place.odb" \
	  "floorplan=$(MAKE) --no-print-directory check_floorplan"

clean:
	rm -rf $(BUILD)/synth $(BUILD)/kit $(BUILD)/logs $(BUILD)/reports $(BUILD)/stamps $(BUILD)/*.odb \
	  $(BUILD)/final $(BUILD)/views $(BUILD)/route.guide
