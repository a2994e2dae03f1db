# Hand-off views, flat timing and the whole sign-off

VIEWS_BUILD ?= $(or $(BUILD),build)/views
FLAT_BUILD ?= $(or $(BUILD),build)/flat
SIGNOFF_BUILD ?= $(or $(BUILD),build)/signoff
VIEWS_ENGINE ?= $(LAYOUT_VIEWS)
VIEW_LEVELS := engine tracker
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
view_corner.slow := slow_1p08V_125C
view_corner.typ := typ_1p20V_25C
view_corner.fast := fast_1p32V_m40C
view_results = $(or $(VIEWS_FROM.$(1)),$(call layout_results,$(1)))

VIEW_FILES := $(foreach level,$(VIEW_LEVELS),$(level).gds $(level).lef $(level).v \
  $(foreach corner,$(VIEW_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(level)_$(mode).sdc))

.PHONY: views
views: $(addprefix $(VIEWS_BUILD)/,$(VIEW_FILES))
	@echo "views: $(words $^) files in $(VIEWS_BUILD)"

# Copy a level's layout, netlist, constraints and sign-off's extraction. A SPEF
# older than the layout belongs to an earlier one, so it stops the copy.
define view_level
$(VIEWS_BUILD)/$(1).gds: $(call view_results,$(1))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_BUILD)/$(1).v: $(call view_results,$(1))/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach mode,$(VIEW_MODES),
$(VIEWS_BUILD)/$(1)_$(mode).sdc: constraints/$(1)_$(mode).sdc
	@mkdir -p $$(@D)
	cp $$< $$@
)

$(foreach corner,$(VIEW_CORNERS),
$(VIEWS_BUILD)/$(1)_$(corner).spef: $(SIGNOFF_BUILD)/$(1)/parasitics/$(view_corner.$(corner)).spef \
    $(call view_results,$(1))/6_final.v
	@mkdir -p $$(@D)
	@if [ $$< -ot $$(word 2,$$^) ]; then echo "views: $$< is older than the layout; run sign-off of $(1) first"; exit 1; fi
	cp $$< $$@
)
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_level,$(level))))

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

# Time both levels flat at the slow and fast corners, in both modes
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
