# Release 1.2 chroma bypass: patched sources, resynthesis and bench

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCH_DIR := eco/chroma_bypass
ECO1_PATCHES := $(ECO1_PATCH_DIR)/rtl.patch $(ECO1_PATCH_DIR)/model.patch $(ECO1_PATCH_DIR)/tb.patch
ECO1_SOURCES := $(wildcard rtl/*.v tb/*.sv tb/*.v tb/models/*.v model/*.py)
ECO1_CASES := tests/cases/chroma_bypass
ECO1_RUN_NAMES := chroma_switch chroma_ignored chroma_reset
ECO1_RUNS := "+test=chroma_switch +cases=$(ECO1_CASES)" "+test=chroma_ignored +cases=$(ECO1_CASES) +seed=5" \
  "+test=chroma_reset +cases=$(ECO1_CASES)"
ECO1_RTL_FILES = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DIR)/design.json"))["files"]))')

.PHONY: eco1-src eco1-synth eco1-model-test eco1-cases eco1-bench-selftest eco1-bench-netlist-selftest \
  eco1-bench-netlist eco1-ci

# Copy and patch only when a patch or a source changes
# The copy reads the project's test cases through a link, for the runs started inside it.
# The link is absolute, since build/ may itself be a link to another disk.
$(ECO1_DIR)/src.inputs: $(ECO1_PATCHES) $(ECO1_SOURCES) $(ECO1_PATCH_DIR)/patch.mk FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1-src: sources or patches changed"; fi

$(ECO1_DIR)/design.json: $(ECO1_DIR)/src.inputs $(ECO1_PATCH_DIR)/design_file.py design.json
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -a rtl tb model $(ECO1_SRC)/
	rm -rf $(ECO1_SRC)/model/__pycache__
	ln -s $(CURDIR)/tests $(ECO1_SRC)/tests
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1-src: applying $$patch"; \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $$patch; \
	done
	python3 $(ECO1_PATCH_DIR)/design_file.py design.json $(ECO1_SRC) --runs $(ECO1_RUNS) --out $@

eco1-src: $(ECO1_DIR)/design.json

# Synthesis of the patched RTL by the release 1.1 script, with the Liberty copies of build/flow
eco1-synth: $(ECO1_DIR)/design.json
	$(MAKE) --no-print-directory BUILD_DIR=build/flow build/flow/lib/.unpacked
	@mkdir -p $(ECO1_DIR)/synth
	ln -sfn ../../flow/lib $(ECO1_DIR)/synth/lib
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO1_DIR)/synth RTL_FILES="$(ECO1_RTL_FILES)" synth

# Patched model tests, and every vector file compared with the patched model
eco1-model-test: $(ECO1_DIR)/design.json
	/usr/bin/python3 -m pytest -q -p no:cacheprovider $(ECO1_SRC)/model
	python3 $(ECO1_SRC)/model/gen_cases.py --check --out tests/cases

# Write the chroma bypass vectors from the patched model
eco1-cases: $(ECO1_DIR)/design.json
	python3 $(ECO1_SRC)/model/gen_cases.py --out tests/cases $(ECO1_RUN_NAMES)

# The new runs pass on the patched RTL, and the switch and reset runs fail on the 1.1 RTL
eco1-bench-selftest: $(ECO1_DIR)/design.json
	$(ECO1_PATCH_DIR)/bench_selftest.sh rtl --design $(ECO1_DIR)/design.json --work build/eco1-bench-selftest

# The switch run fails on the 1.1 final netlist (needs a 1.1 build, outside CI)
eco1-bench-netlist-selftest: $(ECO1_DIR)/design.json $(GATE_NETLIST) $(GATE_DIR)/cells.v
	$(ECO1_PATCH_DIR)/bench_selftest.sh netlist --design $(ECO1_DIR)/design.json --netlist $(GATE_NETLIST) \
	  --cells $(GATE_DIR)/cells.v --expect fail --work build/eco1-bench-netlist-selftest

# Every new run on an ECO netlist, where each must pass: make eco1-bench-netlist ECO1_NETLIST=...
ECO1_NETLIST ?= $(ECO1_DIR)/flow/final.v
eco1-bench-netlist: $(ECO1_DIR)/design.json $(GATE_DIR)/cells.v
	$(ECO1_PATCH_DIR)/bench_selftest.sh netlist --design $(ECO1_DIR)/design.json --netlist $(ECO1_NETLIST) \
	  --cells $(GATE_DIR)/cells.v --expect pass --work build/eco1-bench-netlist

# Continuous integration of the patch
eco1-ci:
	$(MAKE) --no-print-directory eco1-src
	$(MAKE) --no-print-directory eco1-model-test
	$(MAKE) --no-print-directory eco1-bench-selftest
	signoff run signoff/mctf_eco1.toml -j 8 --only lock,design,bench --out build/signoff-eco1-ci
