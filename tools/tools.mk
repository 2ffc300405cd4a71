THREADS ?= 4

SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_splash -exit
SIM := poppy sim --threads $(THREADS)
EQUIV := eqcheck

PDK_ROOT ?= /opt/pdk
export PDK_ROOT
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

COMMON_RTL := rtl/common/gc_pkg.sv $(filter-out rtl/common/gc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))

EQ_BUDGET ?= 1800

comma := ,
space := $() $()
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(1)))

.PHONY: synth-lane synth-top eq-lane eq-top

# synthesis; SYNTH_TOP names the top where the build folder does not
synth-lane: build/gc_lane/synth.v
synth-top: build/sequim_gc/synth.v

build/gc_lane/synth.v: $(LANE_RTL)
build/gc_lane/synth.v: SYNTH_RTL := $(LANE_RTL)
build/gc_lane/synth.v: SYNTH_BLACKBOXES :=

build/sequim_gc/synth.v: $(TOP_RTL)
build/sequim_gc/synth.v: SYNTH_RTL := $(TOP_RTL)
build/sequim_gc/synth.v: SYNTH_BLACKBOXES := gc_lane

build/%/synth.v: constraints/%.func.sdc tools/synth.tcl
	mkdir -p $(@D)
	rm -rf $(@D)/synth_stages
	$(SYNTH) tools/synth.tcl $(or $(SYNTH_TOP),$*) $(@D) $< "$(SYNTH_BLACKBOXES)" $(THREADS) $(SYNTH_RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	grep -E '^(Warning|ERROR)|FLOW-04[0-2]' $(@D)/synth.log || true
	cat $(@D)/synth_counts.txt

# equivalence of the pre-scan netlist with the RTL
# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so each job runs in the resolved folder with its inputs in in/
define equivalence
	rm -rf build/eq/$(1)
	mkdir -p build/eq/$(1)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(3)) \
	  -o build/eq/$(1)/in/ref.v --findings build/eq/$(1)/in/ref_findings.txt $(2) \
	  > build/eq/$(1)/ref.log 2>&1 || { tail -20 build/eq/$(1)/ref.log; false; }
	cp build/$(1)/synth.v build/eq/$(1)/in/synth.v
	cp -r build/$(1)/synth_stages build/eq/$(1)/in/stages
	sed -e 's|@TOP@|$(1)|' \
	    -e "s|@LIBS@|$(call yaml_list,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" \
	    -e 's|@CLOCKS@|$(call yaml_list,$(4))|' \
	    -e 's|@RESETS@|$(subst =,: ,$(call yaml_list,$(addsuffix =0,$(5))))|' \
	    -e 's|@CONTROL_RULE@|$(6)|' \
	    -e 's|@THREADS@|$(THREADS)|' \
	    -e 's|@BUDGET@|$(EQ_BUDGET)|' \
	    tools/equiv.yaml.in > build/eq/$(1)/job.yaml
	cd "$$(readlink -f build/eq/$(1))" && start=$$(date +%s) && \
	  { $(EQUIV) --config job.yaml; status=$$?; \
	    echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status; }
endef

eq-lane: build/gc_lane/synth.v
	$(call equivalence,gc_lane,$(LANE_RTL),,clk,rst_n,on)

# two clocks, so the pulse guard is off and crossings are left to sign-off
eq-top: build/sequim_gc/synth.v
	$(call equivalence,sequim_gc,$(TOP_RTL),gc_lane,clk clk_cfg,rst_n rst_cfg_n,off)

# equivalence of the placed, scan-stitched lane netlist with the RTL, in
# functional mode: scan_en held at 0 and the scan outputs taken off both sides
eq-lane-placed: build/gc_lane/placed.v
	rm -rf build/eq/gc_lane_placed
	mkdir -p build/eq/gc_lane_placed/in
	$(SYNTH) ref --top gc_lane $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  -o build/eq/gc_lane_placed/in/ref.v --findings build/eq/gc_lane_placed/in/ref_findings.txt $(LANE_RTL) \
	  > build/eq/gc_lane_placed/ref.log 2>&1 || { tail -20 build/eq/gc_lane_placed/ref.log; false; }
	python3 tools/remove_output.py $< build/eq/gc_lane_placed/in/placed.v gc_lane scan_out
	cp -r build/gc_lane/synth_stages build/eq/gc_lane_placed/in/stages
	sed -e 's|@TOP@|gc_lane|' \
	    -e 's|in/synth.v|in/placed.v|' \
	    -e "s|@LIBS@|$(call yaml_list,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" \
	    -e 's|@CLOCKS@|clk|' \
	    -e 's|@RESETS@|rst_n: 0|' \
	    -e 's|@CONTROL_RULE@|on|' \
	    -e 's|@THREADS@|$(THREADS)|' \
	    -e 's|@BUDGET@|$(EQ_BUDGET)|' \
	    tools/equiv.yaml.in > build/eq/gc_lane_placed/job.yaml
	echo 'constants: {scan_en: 0}' >> build/eq/gc_lane_placed/job.yaml
	cd "$$(readlink -f build/eq/gc_lane_placed)" && start=$$(date +%s) && \
	  { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; grep -h 'Verdict' run.log; \
	    echo "equivalence exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status; }

# options of the layout tool's own, passed to the top's flow
# the tree builder trades skew for slack unless it is bounded
TOP_TREE_OPTIONS := -max_skew 0.15
# repair also buffers inputs held by case analysis (scan_en in func)
TOP_REPAIR_DESIGN_OPTIONS := -case_ports
export TOP_TREE_OPTIONS TOP_REPAIR_DESIGN_OPTIONS
