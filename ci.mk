# ----------------------------------------------------------------------
# ci.mk   Continuous-integration target, included by the Makefile
# ----------------------------------------------------------------------

CI_OUT  := build/ci
UNIT_OUT := build/unit
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS)

.PHONY: ci ci-function ci-eco1 ci-grade ci-spare ci-eco2 ci-revb ci-rect ci-base ci-levels ci-model unit

# ----------------------------------------------------------------------
# Reference model and vectors
# ----------------------------------------------------------------------

ci-model:
	@mkdir -p $(CI_OUT)
	python3 model/selftest.py
	@if python3 model/selftest.py --count 256 --inject-fault > $(CI_OUT)/fault_selftest.log 2>&1; then \
	  echo "ci-model: the self-test passed a wrong decoder"; false; \
	else \
	  echo "ci-model: the self-test failed on the wrong decoder, as it must"; \
	fi
	python3 model/gen_vectors.py --check

# ----------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------

PKG := rtl/fec_pkg.sv rtl/fec_gf_mul.sv rtl/fec_gf_mul_const.sv rtl/fec_gf_inv.sv rtl/fec_gf_antilog.sv

define unit_bench
$(UNIT_OUT)/$(1)/V$(1): $(2) tests/unit/$(1).sv
	@mkdir -p $(UNIT_OUT)
	verilator $(VERILATOR_FLAGS) $(3) --top-module $(1) -Mdir $(UNIT_OUT)/$(1) -o V$(1) $(2) tests/unit/$(1).sv > $(UNIT_OUT)/$(1).build.log 2>&1 \
	  || { tail -n 30 $(UNIT_OUT)/$(1).build.log; false; }

unit-$(1): $(UNIT_OUT)/$(1)/V$(1)
	$(UNIT_OUT)/$(1)/V$(1) +seed=1 > $(UNIT_OUT)/$(1).log 2>&1 || { tail -n 30 $(UNIT_OUT)/$(1).log; false; }
	@grep -E 'passed|PASS' $(UNIT_OUT)/$(1).log | tail -n 2

unit: unit-$(1)
endef

$(eval $(call unit_bench,fec_kes_tb,$(PKG) rtl/fec_kes_pe.sv rtl/fec_kes.sv rtl/fec_erasure.sv,))
$(eval $(call unit_bench,fec_chien_tb,$(PKG) rtl/fec_chien.sv rtl/fec_forney.sv rtl/fec_ram_rel.sv rtl/macros/fakeregfile_64x64.v,--unroll-count 4))
$(eval $(call unit_bench,fec_stream_tb,$(PKG) rtl/fec_reset_sync.sv rtl/fec_ram_data.sv rtl/fec_ram_rel.sv rtl/fec_input.sv rtl/fec_syndrome.sv rtl/fec_ranker.sv rtl/fec_sched.sv rtl/fec_output.sv $(wildcard rtl/macros/fakeregfile*.v),))
$(eval $(call unit_bench,fec_regs_tb,rtl/fec_sync.sv rtl/fec_reset_sync.sv rtl/fec_clock_gate.sv rtl/fec_ram_data.sv rtl/fec_ram_rel.sv rtl/fec_ram_cnt.sv rtl/fec_ahb.sv rtl/fec_stats.sv $(wildcard rtl/macros/*.v),))

# ----------------------------------------------------------------------
# Sign-off groups that need only the sources
# ----------------------------------------------------------------------

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/signoff

# ECO 1: the same groups on the patched copy, and the early check of the
# constraints on its synthesized netlist
ci-eco1: eco1-synth
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/signoff_eco1
	signoff run signoff/$(DESIGN)_eco1.toml --early $(ECO1)/synth/$(DESIGN).v

# 1 GHz grade: its sign-off groups on the grade's design file (the bench
# at 1.0 ns), its flow through placement with the flow checks, the pin
# table and the equivalence proof, and the early check of its placed
# design
ci-grade: grade-src
	signoff run signoff/$(DESIGN)_1ghz.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/signoff_1ghz
	$(GRADE_MAKE) ci-flow
	$(GRADE_MAKE) check-pins
	$(GRADE_MAKE) equivalence
	$(GRADE_MAKE) early

# Spare-cell base: its sign-off groups on the patched copy, its flow
# through placement with the spares inserted and the flow checks, the pin
# table, the spare report, the equivalence proof and the early check
ci-spare: $(ECO1_DESIGN)
	signoff run signoff/$(DESIGN)_spare.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/signoff_spare
	$(SPARE_MAKE) ci-flow
	$(SPARE_MAKE) check-pins
	$(SPARE_MAKE) spare-report
	$(SPARE_MAKE) spare-report-fault
	$(SPARE_MAKE) equivalence
	$(SPARE_MAKE) early

# ECO 2: its sign-off groups on its patched copy, and the early check of
# the constraints on its synthesized netlist.  Its stages need the base's
# final layout, which CI does not build.
ci-eco2:
	$(MAKE) --no-print-directory eco2-src
	signoff run signoff/$(DESIGN)_eco2.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/signoff_eco2
	$(ECO2_MAKE) synth
	signoff run signoff/$(DESIGN)_eco2.toml --early $(ECO2)/synth/$(DESIGN).v

# Revision B: its sign-off groups with coverage and mutants on the
# revision's RTL, the slot reuse test at both Chien widths with its fault
# run on the sources of release 1.8, its flow through placement with the
# spares and the flow checks, the pin table, the extra spare modules, the
# spare report with its three fault runs, the STIL view's scan_en rule
# with its fault run, the equivalence proof and the early check
ci-revb: $(REVB_DESIGN)
	signoff run signoff/$(DESIGN)_rev_b.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/signoff_rev_b
	$(MAKE) --no-print-directory revb-slot-reuse
	$(MAKE) --no-print-directory revb-slot-reuse-fault
	$(REVB_MAKE) ci-flow
	$(REVB_MAKE) check-pins
	$(REVB_MAKE) spare_extra
	$(REVB_MAKE) spare-report
	$(REVB_MAKE) spare-report-fault
	$(REVB_MAKE) spare-report-reach-fault
	$(REVB_MAKE) spare-report-macro-fault
	$(REVB_MAKE) stil-protocol
	$(REVB_MAKE) stil-protocol-fault
	$(REVB_MAKE) equivalence
	$(REVB_MAKE) early

# Derivative: its lock and design groups on revision B's sources, and its
# flow through placement on revision B's synthesized netlist with the flow
# checks, the outline's fault runs, the pin table, the spare report with
# its fault run, the equivalence proof and the early check, then the feed
# points of both outlines with their fault run.  A clone with no lock
# beside it leaves the lock nothing to judge, and a run of it alone fails.
ci-rect: $(REVB_DESIGN)
	signoff run signoff/$(DESIGN)_rect.toml --only lock,design -j $(THREADS) --out $(CI_OUT)/signoff_rect
	$(RECT_MAKE) ci-flow
	$(RECT_MAKE) check-targets-fault
	$(RECT_MAKE) check-pins
	$(RECT_MAKE) spare-report
	$(RECT_MAKE) spare-report-fault
	$(RECT_MAKE) equivalence
	$(RECT_MAKE) early
	$(MAKE) --no-print-directory feed-points-check
	$(MAKE) --no-print-directory feed-points-check-fault

# ----------------------------------------------------------------------
# Everything that CI runs
# ----------------------------------------------------------------------

# The levels run side by side, each on its share of the threads.  Their
# build folders and sign-off outputs are their own, and the patched
# copies that they share are made before they start.
CI_LEVEL_THREADS ?= 4

ci-base:
	$(MAKE) ci-function
	$(MAKE) ci-flow
	$(MAKE) check-targets-fault
	$(MAKE) check-pins
	$(MAKE) equivalence
	$(MAKE) early

ci-levels: ci-base ci-eco1 ci-grade ci-spare ci-eco2 ci-revb ci-rect

ci:
	$(MAKE) ci-model
	$(MAKE) unit
	$(MAKE) abstract-check
	$(MAKE) abstract-check-fault
	$(MAKE) grade-src
	$(MAKE) eco2-src
	$(MAKE) revb-src
	$(MAKE) -j7 --output-sync=recurse THREADS=$(CI_LEVEL_THREADS) ci-levels
	@echo "ci: passed"
