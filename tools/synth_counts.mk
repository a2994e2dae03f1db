# Cell counts by kind, each level on each kit

COUNTS_DIR := $(or $(BUILD),build)/h2/synth
COUNTS_THREADS ?= 4
counts_sources := $(sort rtl/ihp.f rtl/sky130.f $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' rtl/ihp.f rtl/sky130.f))
counts_files :=

# Synthesize one run: name, then kit, level, period (ns or sdc) and cell set
define counts_run
$(COUNTS_DIR)/$(1)/counts.txt: tools/synth_counts.tcl $(counts_sources) $(wildcard constraints/*_func.sdc)
	@mkdir -p $(COUNTS_DIR)
	@echo "counts: synthesizing $(1)"
	@set -o pipefail; TMPDIR=/tmp $$(SYNTH_TOOL) tools/synth_counts.tcl $(2) $(3) $(4) $(COUNTS_DIR)/$(1) \
		$(COUNTS_THREADS) $(5) > $(COUNTS_DIR)/$(1).log 2>&1 || { tail -n 20 $(COUNTS_DIR)/$(1).log; exit 1; }
counts_files += $(COUNTS_DIR)/$(1)/counts.txt
endef

$(eval $(call counts_run,ihp_engine,ihp,engine,sdc))
$(eval $(call counts_run,ihp_tracker,ihp,tracker,sdc))
$(eval $(call counts_run,ihp_engine_12.5,ihp,engine,12.5))
$(eval $(call counts_run,ihp_tracker_12.5,ihp,tracker,12.5))
$(eval $(call counts_run,sky130_flat,sky130,flat,12.5))
$(eval $(call counts_run,sky130_engine,sky130,engine,12.5))
$(eval $(call counts_run,sky130_tracker,sky130,tracker,12.5))
$(eval $(call counts_run,sky130_engine_bar_adders,sky130,engine,12.5,bar_adders))
$(eval $(call counts_run,sky130_tracker_bar_adders,sky130,tracker,12.5,bar_adders))
$(eval $(call counts_run,sky130_engine_ihp_functions,sky130,engine,12.5,ihp_functions))
$(eval $(call counts_run,sky130_tracker_ihp_functions,sky130,tracker,12.5,ihp_functions))

.PHONY: synth-counts

# Tabulate every run, one column a run
synth-counts: $(counts_files)
	@awk 'FNR == 1 { column++; name[column] = FILENAME; sub(".*/synth/", "", name[column]); sub("/counts.txt", "", name[column]); next } \
		column == 1 { rows[++row_count] = $$1 } { value[$$1, column] = $$2 } \
		END { printf "%-18s", "kind"; for (c = 1; c <= column; c++) printf " %24s", name[c]; printf "\n"; \
		for (r = 1; r <= row_count; r++) { printf "%-18s", rows[r]; \
		for (c = 1; c <= column; c++) printf " %24s", value[rows[r], c]; printf "\n" } }' \
		$(counts_files) | tee $(COUNTS_DIR)/table.txt
