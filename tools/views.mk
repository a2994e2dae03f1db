# Hand-off views, flat timing and the whole sign-off

VIEWS_BUILD ?= $(or $(BUILD),build)/views
FLAT_BUILD ?= $(or $(BUILD),build)/flat
SIGNOFF_BUILD ?= $(or $(BUILD),build)/signoff
VIEWS_ENGINE ?= $(LAYOUT_VIEWS)
VIEW_LEVELS := engine tracker
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture
view_corner.slow := slow_1p08V_125C
view_corner.typ := typ_1p20V_25C
view_corner.fast := fast_1p32V_m40C

VIEWS_TIMER ?= openroad

# The top's layout: the base build, or a later change made on it in a flow
# variant of its own, whose views go to a folder of their own
VIEWS_VARIANT ?= base
view_changed = $(and $(filter tracker,$(1)),$(filter-out base,$(VIEWS_VARIANT)))
view_results = $(if $(call view_changed,$(1)),$(LAYOUT_BUILD)/tracker/results/ihp-sg13g2/tracker/$(VIEWS_VARIANT),$(call \
  layout_results,$(1)))
view_signoff = $(1)$(GRADE_NAME)$(if $(call view_changed,$(1)),_$(VIEWS_VARIANT))
view_used = $(if $(call view_changed,$(1)),SPARE_USED=eco/$(VIEWS_VARIANT)/spares$(if $(GRADE_NAME),_$(GRADE_NAME)).txt)
VIEW_SCENES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

VIEW_FILES := $(foreach level,$(VIEW_LEVELS),$(level).gds $(level).lef $(level).v $(level).def $(level).odb \
  $(foreach corner,$(VIEW_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) \
  $(foreach scene,$(VIEW_SCENES),$(level)_$(scene).sdc) spares_$(level).csv)
VIEW_CHECKS := $(foreach level,$(VIEW_LEVELS),$(foreach scene,$(VIEW_SCENES),work/$(level)_$(scene).match))

# Every view of both levels
.PHONY: views
views: $(addprefix $(VIEWS_BUILD)/,$(VIEW_FILES) $(VIEW_CHECKS))
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS_BUILD), and the hand-off SDC gives the committed slacks in $(words $(VIEW_CHECKS)) runs"

# Copy a level's layout, netlist, DEF, database and sign-off's extraction, and
# list its spare cells for the integrator. A SPEF older than the layout belongs
# to an earlier one, so it stops the copy.
views_target := make$(if $(GRADE_NAME), GRADE=$(GRADE)) views$(if $(filter-out base,$(VIEWS_VARIANT)),-$(VIEWS_VARIANT))
define view_level
$(VIEWS_BUILD)/$(1).gds: $(call view_results,$(1))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_BUILD)/$(1).v: $(call view_results,$(1))/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_BUILD)/$(1).def: $(call view_results,$(1))/6_final.def
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_BUILD)/$(1).odb: $(call view_results,$(1))/6_final.odb
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_BUILD)/spares_$(1).csv: $(call view_results,$(1))/6_final.odb scripts/spare_list.tcl
	@mkdir -p $(VIEWS_BUILD)/work
	@rm -f $$@
	DB=$$< SPARES=$$@ TARGET="$(views_target)" SOURCE=$$(patsubst $(CURDIR)/%,%,$$<) $(call view_used,$(1)) \
	  $(LAYOUT_TOOL) -threads 1 -exit scripts/spare_list.tcl > $(VIEWS_BUILD)/work/spares_$(1).log 2>&1 \
	  || { tail $(VIEWS_BUILD)/work/spares_$(1).log; exit 1; }
	@grep '^spare list:' $(VIEWS_BUILD)/work/spares_$(1).log

$(foreach corner,$(VIEW_CORNERS),
$(VIEWS_BUILD)/$(1)_$(corner).spef: $(SIGNOFF_BUILD)/$(call view_signoff,$(1))/parasitics/$(view_corner.$(corner)).spef \
    $(call view_results,$(1))/6_final.v
	@mkdir -p $$(@D)
	@if [ $$< -ot $$(word 2,$$^) ]; then echo "views: $$< is older than the layout; run sign-off of $(1) first"; exit 1; fi
	cp $$< $$@
)
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_level,$(level))))

# Time a level at one corner from its routed DEF and sign-off's extraction,
# with an SDC, and write its slacks (arguments: level, corner, SDC, slacks,
# further settings)
view_timing = LEFS="$(LAYOUT_LEFS.engine) $(if $(filter tracker,$(1)),$(VIEWS_BUILD)/engine.lef)" \
  LIBS="$(layout_view_libs.$(2)) $(if $(filter tracker,$(1)),$(VIEWS_BUILD)/engine_$(2).lib)" \
  DEF=$(call view_results,$(1))/6_final.def SPEF=$(VIEWS_BUILD)/$(1)_$(2).spef LEVEL=$(1) CORNER=$(2) \
  SDC=$(3) SLACKS=$(4) $(5) $(VIEWS_TIMER) -no_splash -threads 1 -exit scripts/plain_sdc.tcl \
  > $(4).log 2>&1 || { tail $(4).log; exit 1; }

# Write the plain SDC of a level, mode and corner, time the level with it as
# with the committed SDC, and stop where a slack moves by more than 1 ps
define view_sdc
$(VIEWS_BUILD)/$(1)_$(2)_$(3).sdc $(VIEWS_BUILD)/work/$(1)_$(2)_$(3).committed \
    $(if $(filter func,$(2)),$(VIEWS_BUILD)/work/$(1)_$(2)_$(3).latency) &: constraints/$(1)_$(2).sdc \
    scripts/plain_sdc.tcl $(call view_results,$(1))/6_final.def $(VIEWS_BUILD)/$(1)_$(3).spef \
    $(if $(filter tracker,$(1)),$(VIEWS_BUILD)/engine.lef $(VIEWS_BUILD)/engine_$(3).lib)
	@mkdir -p $(VIEWS_BUILD)/work
	$(call view_timing,$(1),$(3),constraints/$(1)_$(2).sdc,$(VIEWS_BUILD)/work/$(1)_$(2)_$(3).committed,PLAIN=$(VIEWS_BUILD)/$(1)_$(2)_$(3).sdc \
	  $(if $(filter func,$(2)),LATENCY=$(VIEWS_BUILD)/work/$(1)_$(2)_$(3).latency))

$(VIEWS_BUILD)/work/$(1)_$(2)_$(3).handoff: $(VIEWS_BUILD)/$(1)_$(2)_$(3).sdc
	$(call view_timing,$(1),$(3),$$<,$$@)

$(VIEWS_BUILD)/work/$(1)_$(2)_$(3).match: $(VIEWS_BUILD)/work/$(1)_$(2)_$(3).committed \
    $(VIEWS_BUILD)/work/$(1)_$(2)_$(3).handoff scripts/compare_slacks.py
	python3 scripts/compare_slacks.py --label "views: $(1) $(2) $(3)" $$(wordlist 1,2,$$^) > $$@.new \
	  || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@
endef

$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view_sdc,$(level),$(mode),$(corner))))))

# Write the integration notes' pin, supply and clock tables from the top's
# abstract and the functional timing runs
.PHONY: views-tables
views-tables: $(VIEWS_BUILD)/tracker.lef \
    $(foreach level,$(VIEW_LEVELS),$(foreach corner,slow typ fast,$(VIEWS_BUILD)/work/$(level)_func_$(corner).latency))
	python3 scripts/pin_table.py $(VIEWS_BUILD)/tracker.lef --source "the top's routed abstract, tracker.lef" \
	  > doc/tracker_pins.rst.new && mv doc/tracker_pins.rst.new doc/tracker_pins.rst
	python3 scripts/latency_table.py --source "the views' functional timing runs of the $(GRADE) MHz grade at each corner" \
	  --top $(foreach corner,slow typ fast,$(VIEWS_BUILD)/work/tracker_func_$(corner).latency) \
	  --engine $(foreach corner,slow typ fast,$(VIEWS_BUILD)/work/engine_func_$(corner).latency) \
	  > doc/tracker_clocks$(GRADE_NAME).rst.new && mv doc/tracker_clocks$(GRADE_NAME).rst.new doc/tracker_clocks$(GRADE_NAME).rst

# See the comparison fail on the engine's slow functional SDC with one input
# budget 50 ps late
.PHONY: views-sdc-fails
views-sdc-fails: $(VIEWS_BUILD)/work/engine_func_slow.committed
	@mkdir -p $(VIEWS_BUILD)/bad
	awk '!done && /^set_input_delay / && match($$0, /-max [-0-9.]+/) { \
	  value = substr($$0, RSTART + 5, RLENGTH - 5); \
	  $$0 = substr($$0, 1, RSTART + 4) sprintf("%.6f", value + 0.05) substr($$0, RSTART + RLENGTH); done = 1 } 1' \
	  $(VIEWS_BUILD)/engine_func_slow.sdc > $(VIEWS_BUILD)/bad/engine_func_slow.sdc
	@diff $(VIEWS_BUILD)/engine_func_slow.sdc $(VIEWS_BUILD)/bad/engine_func_slow.sdc || true
	$(call view_timing,engine,slow,$(VIEWS_BUILD)/bad/engine_func_slow.sdc,$(VIEWS_BUILD)/bad/engine_func_slow.handoff)
	@if python3 scripts/compare_slacks.py --label views-sdc-fails $(VIEWS_BUILD)/work/engine_func_slow.committed \
	    $(VIEWS_BUILD)/bad/engine_func_slow.handoff > $(VIEWS_BUILD)/bad/compare.log; then \
	  cat $(VIEWS_BUILD)/bad/compare.log; echo "views-sdc-fails: the check passed a budget 50 ps late"; exit 1; fi
	@grep -m 3 'setup .* 50.0 ps apart' $(VIEWS_BUILD)/bad/compare.log
	@tail -1 $(VIEWS_BUILD)/bad/compare.log
	@echo "views-sdc-fails: the check rejects the late budget"

# Stop where a level has no sign-off run
$(SIGNOFF_BUILD)/%.spef:
	@echo "views: $@ is missing; run sign-off of $(word 1,$(subst /, ,$(patsubst $(SIGNOFF_BUILD)/%,%,$@))) first"
	@exit 1

# Copy the engine's views, as the top was built and signed off with them. The
# copy is checked on every run, and never rebuilds the views, which would
# start the engine's layout flow.
view_engine_copy = @test -f $(VIEWS_ENGINE)/$(@F) || { echo "views: $(VIEWS_ENGINE)/$(@F) is missing"; exit 1; }; \
  mkdir -p $(@D); cmp -s $(VIEWS_ENGINE)/$(@F) $@ || cp -v $(VIEWS_ENGINE)/$(@F) $@

$(VIEWS_BUILD)/engine_%.lib: FORCE
	$(view_engine_copy)

$(VIEWS_BUILD)/engine.lef: FORCE
	$(view_engine_copy)

# Write the top's views as the engine's are written, one session a corner and
# from an SDC without the drivers, which the model would count into every arc
$(VIEWS_BUILD)/work/tracker_view.sdc: constraints/tracker_func.sdc
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@

$(VIEWS_BUILD)/tracker_%.lib: $(call view_results,tracker)/6_final.odb $(VIEWS_BUILD)/tracker_%.spef \
    $(VIEWS_BUILD)/engine_%.lib $(VIEWS_BUILD)/work/tracker_view.sdc
	VIEW_LIBS="$(layout_view_libs.$*) $(VIEWS_BUILD)/engine_$*.lib" VIEW_DB=$< \
	  VIEW_SPEF=$(VIEWS_BUILD)/tracker_$*.spef VIEW_SDC=$(VIEWS_BUILD)/work/tracker_view.sdc VIEW_LIB=$@ \
	  $(LAYOUT_TOOL) -threads 1 -exit flow/scripts/tracker_views.tcl > $(VIEWS_BUILD)/work/tracker_$*.log 2>&1 \
	  || { tail $(VIEWS_BUILD)/work/tracker_$*.log; exit 1; }

$(VIEWS_BUILD)/tracker.lef: $(call view_results,tracker)/6_final.odb
	@mkdir -p $(VIEWS_BUILD)/work
	VIEW_DB=$< VIEW_LEF=$@ $(LAYOUT_TOOL) -threads 1 -exit flow/scripts/tracker_views.tcl \
	  > $(VIEWS_BUILD)/work/tracker_lef.log 2>&1 || { tail $(VIEWS_BUILD)/work/tracker_lef.log; exit 1; }

# Time both levels flat at the slow and fast corners, in every mode
.PHONY: flat-timing flat-timing-fails
flat-timing:
	BUILD=$(or $(BUILD),build) OUT=$(FLAT_BUILD) tests/flat/run.sh

# See flat timing fail on a top without u_engine3, and on the engine's SPEF
# read as the top's
flat-timing-fails:
	@mkdir -p $(FLAT_BUILD)/bad
	awk '/^ engine u_engine3 \(/ {skip = 1} !skip; skip && /\);$$/ {skip = 0}' \
	  $(call layout_results,tracker)/6_final.v > $(FLAT_BUILD)/bad/tracker_three_engines.v
	@if TOP_NETLIST=$(FLAT_BUILD)/bad/tracker_three_engines.v CORNERS=fast MODES=func \
	    BUILD=$(or $(BUILD),build) OUT=$(FLAT_BUILD)/bad/netlist tests/flat/run.sh > $(FLAT_BUILD)/bad/netlist.log 2>&1; then \
	  echo "flat-timing-fails: the check passed a top without u_engine3"; exit 1; fi
	@grep '^flat timing fast func: FAIL.*u_engine3 is missing' $(FLAT_BUILD)/bad/netlist.log
	@if TOP_SPEF=$(call layout_results,engine)/6_final.spef CORNERS=fast MODES=func \
	    BUILD=$(or $(BUILD),build) OUT=$(FLAT_BUILD)/bad/spef tests/flat/run.sh > $(FLAT_BUILD)/bad/spef.log 2>&1; then \
	  echo "flat-timing-fails: the check passed the engine's SPEF as the top's"; exit 1; fi
	@grep '^flat timing fast func: FAIL.*top has parasitics on only' $(FLAT_BUILD)/bad/spef.log
	@echo "flat-timing-fails: the check rejects both"

# Build every level from its RTL to GDS, sign both off and run the checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
