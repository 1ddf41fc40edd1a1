ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(ASAP7_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
VIEWS_OUT := build/views

# the GDS must hold the tech LEF's vias, which every routed net passes from the M1 pins
GDS_VIAS := VIA12 VIA23
define gds_via_count
import sys, collections, klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
count = collections.Counter(inst.cell.name for inst in layout.top_cell().each_inst())
print("GDS vias: " + ", ".join("%s %d" % (via, count["VIA_" + via]) for via in sys.argv[2:]))
missing = [via for via in sys.argv[2:] if count["VIA_" + via] == 0]
if missing:
    sys.exit("%s has no %s: the DEF holds no routes, or klayout.lyt missed the tech LEF from the DEF's folder" % (sys.argv[1], " ".join(missing)))
endef
export gds_via_count

.PHONY: eco final views doc-image

# fill and stream out the routed database
# the final database takes the ECO's; FINAL_FROM=5_route takes the detailed route's and leaves the ECO out
FINAL_FROM ?= 5_vt
final: $(if $(filter 5_route,$(FINAL_FROM)),route,eco)
	$(STAGE) final $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/$(FINAL_FROM).odb flow/setup.tcl flow/final.tcl -- \
	  env FINAL_FROM=$(FINAL_FROM) $(OPENROAD_RUN) flow/final.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_OUT)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(FLOW_OUT)
	$(STAGE) gds $(FLOW_OUT)/6_final.gds $(FLOW_OUT)/6_final.def $(FLOW_OUT)/klayout.lyt $(CELL_GDS) -- \
	  env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=mynah_fbc -rd in_def=$(FLOW_OUT)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(FLOW_OUT)/6_final.gds \
	  -rd tech_file=$(FLOW_OUT)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py
	python3 -c "$$gds_via_count" $(FLOW_OUT)/6_final.gds $(GDS_VIAS)
	$(STAGE) image_6_final $(FLOW_OUT)/6_final.png $(FLOW_OUT)/6_final.odb flow/image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen STAGE=6_final $(OPENROAD_RUN) flow/image.tcl

# timing models of both functional modes, each corner in a session of its own, the sessions side by side
VIEWS_RUN := openroad -no_init -threads 2 -exit
views: final
	$(STAGE) views_layout $(VIEWS_OUT)/mynah_fbc.lef $(FLOW_OUT)/6_final.odb flow/setup.tcl flow/views_layout.tcl -- \
	  env VIEWS_OUT=$(VIEWS_OUT) $(OPENROAD_RUN) flow/views_layout.tcl
	status=0; \
	for mode in func_hi func_lo; do for corner in ss tt ff; do \
	  $(STAGE) views_$${mode}_$$corner $(VIEWS_OUT)/mynah_fbc_$${mode}_$$corner.lib $(FLOW_OUT)/6_final.odb \
	    $(VIEWS_OUT)/mynah_fbc_$$corner.spef flow/setup.tcl flow/views.tcl $(MODE_SDC) -- \
	    env VIEWS_OUT=$(VIEWS_OUT) MODE=$$mode CORNER=$$corner $(VIEWS_RUN) flow/views.tcl & \
	done; done; \
	$(STAGE) views_shift $(VIEWS_OUT)/mynah_fbc_shift.sdc $(FLOW_OUT)/6_final.odb $(VIEWS_OUT)/mynah_fbc_ss.spef \
	  flow/setup.tcl flow/views.tcl $(MODE_SDC) -- \
	  env VIEWS_OUT=$(VIEWS_OUT) MODE=shift CORNER=ss $(VIEWS_RUN) flow/views.tcl & \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	exit $$status
	cp $(FLOW_OUT)/6_final_logic.v $(VIEWS_OUT)/mynah_fbc.v
	cp $(FLOW_OUT)/6_final.gds $(VIEWS_OUT)/mynah_fbc.gds

# the views that are committed for a release (views/, which the sign-off's [[rebuilt]] compares with build/views):
# the abstract, the timing models, the constraints and the netlist; the GDS and the SPEF are too large to commit and
# are rebuilt by make views. It copies what make views (or make signoff) built last, and builds nothing
RELEASE_VIEWS := mynah_fbc.lef $(foreach mode,func_hi func_lo,$(foreach corner,ss tt ff,mynah_fbc_$(mode)_$(corner).lib)) \
  mynah_fbc_func_hi.sdc mynah_fbc_func_lo.sdc mynah_fbc_shift.sdc mynah_fbc.v
.PHONY: release-views
release-views:
	mkdir -p views
	cp $(addprefix $(VIEWS_OUT)/,$(RELEASE_VIEWS)) views/
	cd $(VIEWS_OUT) && sha256sum mynah_fbc.gds mynah_fbc_ss.spef mynah_fbc_tt.spef mynah_fbc_ff.spef $(RELEASE_VIEWS)

# Timing ECO on the routed database, one corner a session as the sign-off times them, in the functional modes and
# in SHIFT: hold at FF, then slew, setup and hold at SS (setup last, so that it takes back what the fast corner's
# hold buffers cost); the first session also gives tie cells to the standard-cell loads of the tie nets, and the
# SHIFT sessions leave the nets under a functional setup guard alone; each session repairs on extracted parasitics
# and marks the nets it touched for routing; then the detailed route of those nets
ECO_RUN = env MODE=$(1) CORNER=$(2) INPUT=$(3) OUTPUT=$(4) $(OPENROAD_RUN) flow/eco_corner.tcl
ECO_INPUTS := flow/setup.tcl flow/floorplan_settings.tcl flow/eco_corner.tcl flow/eco_skew.tcl
# the functional SS session's setup slack at every net, which the SHIFT sessions' hold repair leaves alone under a guard
ECO_GUARD := $(FLOW_OUT)/scratch/eco_functional_setup.txt
# The route after the sessions: by default the whole block again from the guides (flow/eco_route.tcl); ECO_ROUTE=held
# routes only the changed nets and those over the edited cells, with every other net held (flow/eco_route_held.py,
# tried on a small block only, run eco_route_held_1)
ECO_ROUTE ?= full
ECO_ROUTE_FULL = $(STAGE) eco_route $(FLOW_OUT)/5_eco.odb $(FLOW_OUT)/5_eco_shift.odb flow/setup.tcl \
  flow/floorplan_settings.tcl flow/eco_route.tcl -- $(ROUTE_RUN) flow/eco_route.tcl
ECO_ROUTE_HELD = $(STAGE) eco_route_held $(FLOW_OUT)/5_eco.odb $(FLOW_OUT)/5_eco_shift.odb flow/setup.tcl \
  flow/floorplan_settings.tcl flow/eco_route_held.py -- \
  env INPUT=5_eco_shift OUTPUT=5_eco openroad -python -no_init -threads 14 flow/eco_route_held.py
eco: route
	$(STAGE) eco_functional_ff $(FLOW_OUT)/5_eco_func_ff.odb $(FLOW_OUT)/5_route.odb $(ECO_INPUTS) flow/mynah_fbc.sdc \
	  constraints/functional.sdc -- $(call ECO_RUN,functional,ff,5_route,5_eco_func_ff)
	$(STAGE) eco_functional_ss $(FLOW_OUT)/5_eco_func.odb $(FLOW_OUT)/5_eco_func_ff.odb $(ECO_INPUTS) flow/mynah_fbc.sdc \
	  constraints/functional.sdc -- $(call ECO_RUN,functional,ss,5_eco_func_ff,5_eco_func)
	$(STAGE) eco_shift_ff $(FLOW_OUT)/5_eco_shift_ff.odb $(FLOW_OUT)/5_eco_func.odb $(ECO_GUARD) $(ECO_INPUTS) \
	  constraints/shift.sdc -- $(call ECO_RUN,shift,ff,5_eco_func,5_eco_shift_ff)
	$(STAGE) eco_shift_ss $(FLOW_OUT)/5_eco_shift.odb $(FLOW_OUT)/5_eco_shift_ff.odb $(ECO_GUARD) $(ECO_INPUTS) \
	  constraints/shift.sdc -- $(call ECO_RUN,shift,ss,5_eco_shift_ff,5_eco_shift)
	$(if $(filter held,$(ECO_ROUTE)),$(ECO_ROUTE_HELD),$(ECO_ROUTE_FULL))
	$(STAGE) eco_patch $(FLOW_OUT)/5_eco_patch.odb $(FLOW_OUT)/5_eco.odb flow/setup.tcl flow/eco_patch.tcl \
	  $(wildcard flow/patches/*.tcl) -- $(OPENROAD_RUN) flow/eco_patch.tcl
	cat $(FLOW_OUT)/reports/5_eco_func_ff.txt $(FLOW_OUT)/reports/5_eco_func.txt $(FLOW_OUT)/reports/5_eco_shift_ff.txt \
	  $(FLOW_OUT)/reports/5_eco_shift.txt
	$(MAKE) --no-print-directory eco-vt

# The metal-free ECO on the routed database (flow/eco_vt.tcl): the parasitics once, each mode's and corner's slacks
# side by side, then one session a mode and corner swapping thresholds, FF (hold) before SS (slew, and setup taken
# back); the database keeps every wire. The sessions' own lines give each mode's and corner's slack before and after;
# the stage timing of the final database (make final-timing, in final-checks) follows.
VT_INPUTS := flow/setup.tcl flow/floorplan_settings.tcl flow/eco_vt.tcl $(MODE_SDC)
VT_SPEF := $(FLOW_OUT)/scratch/eco_vt_5_eco_patch.spef
VT_SLACKS := $(foreach mode,func_hi func_lo shift,$(foreach corner,ss ff,$(FLOW_OUT)/scratch/eco_vt_5_eco_patch_$(mode)_$(corner).slack))
VT_SESSIONS := func_hi_ff func_lo_ff shift_ff func_hi_ss func_lo_ss shift_ss
VT_RUN := openroad -no_init -threads 2 -exit
vt_output = $(if $(filter shift_ss,$(1)),5_vt,5_vt_$(1))
vt_input = $(if $(filter func_hi_ff,$(1)),5_eco_patch,$(call vt_output,$(word $(2),$(VT_SESSIONS))))
vt_previous = $(foreach session,$(wordlist 1,$(2),$(VT_SESSIONS)),$(call vt_output,$(session)))
define vt_fix
	$(STAGE) eco_vt_$(1) $(FLOW_OUT)/$(call vt_output,$(1)).odb $(FLOW_OUT)/$(call vt_input,$(1),$(2)).odb $(VT_SPEF) \
	  $(VT_SLACKS) $(VT_INPUTS) -- env STEP=fix MODE=$(patsubst %_ff,%,$(patsubst %_ss,%,$(1))) CORNER=$(lastword $(subst _, ,$(1))) \
	  SOURCE=5_eco_patch INPUT=$(call vt_input,$(1),$(2)) OUTPUT=$(call vt_output,$(1)) \
	  PREVIOUS="$(if $(filter func_hi_ff,$(1)),,$(call vt_previous,$(1),$(2)))" $(VT_RUN) flow/eco_vt.tcl

endef
.PHONY: eco-vt
eco-vt:
	$(STAGE) eco_vt_extract $(VT_SPEF) $(FLOW_OUT)/5_eco_patch.odb flow/setup.tcl flow/eco_vt.tcl -- \
	  env STEP=extract INPUT=5_eco_patch $(OPENROAD_RUN) flow/eco_vt.tcl
	status=0; \
	for mode in func_hi func_lo shift; do for corner in ss ff; do \
	  $(STAGE) eco_vt_slack_$${mode}_$$corner $(FLOW_OUT)/scratch/eco_vt_5_eco_patch_$${mode}_$$corner.slack \
	    $(FLOW_OUT)/5_eco_patch.odb $(VT_SPEF) $(VT_INPUTS) -- \
	    env STEP=slack MODE=$$mode CORNER=$$corner INPUT=5_eco_patch $(VT_RUN) flow/eco_vt.tcl & \
	done; done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	exit $$status
	$(call vt_fix,func_hi_ff,0)
	$(call vt_fix,func_lo_ff,1)
	$(call vt_fix,shift_ff,2)
	$(call vt_fix,func_hi_ss,3)
	$(call vt_fix,func_lo_ss,4)
	$(call vt_fix,shift_ss,5)
	cat $(foreach session,$(VT_SESSIONS),$(FLOW_OUT)/reports/$(call vt_output,$(session)).txt) | grep -v ': .* -> '

# the routed layout picture committed for the README
doc-image: final
	env QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/doc_image.tcl
