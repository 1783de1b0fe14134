# Equivalence of the flow's last netlist with the RTL: make -f tools/equiv.mk equiv [NETLIST=file]

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

THREADS ?= 8
BUILD_DIR ?= build/foa
EQUIV_DIR ?= build/equiv
EQUIV_BUDGET ?= 900

include flow/config.mk
include tools/tools.mk

# the netlist or database that the flow wrote last
FLOW_OUTPUTS := $(wildcard $(BUILD_DIR)/final.v $(BUILD_DIR)/[0-9]_*.v $(BUILD_DIR)/[0-9]_*.odb)
FLOW_LAST := $(if $(FLOW_OUTPUTS),$(firstword $(shell ls -t $(FLOW_OUTPUTS))))
NETLIST ?= $(FLOW_LAST)

# The RTL is proved against the synthesized netlist that the layout grew
# from, with the stages that its synthesis wrote. Without the stages the
# search ran for over 20 minutes. The layout is then proved against that
# netlist register by register.
SYNTH_NETLIST ?= $(firstword $(wildcard $(dir $(NETLIST))1_synth.v) $(BUILD_DIR)/1_synth.v)
HINTS ?= $(dir $(SYNTH_NETLIST))synth_stages
LAYOUT_NETLIST := $(filter-out $(SYNTH_NETLIST),$(NETLIST))

DESIGN_TOP := $(shell python3 -c "import json; print(json.load(open('design.json'))['top'])")
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# The checker refuses a path through a symbolic link, and build is one.
# Its inputs must lie in a folder below the one that it runs in.
EQUIV_ROOT := $(shell realpath -m $(EQUIV_DIR))
RTL_RUN := $(EQUIV_ROOT)/rtl
LAYOUT_RUN := $(EQUIV_ROOT)/layout

comma := ,
JOB_VALUES := -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
  -e "s|@LIBERTY@|$(subst ' ','$(comma) ',$(patsubst %,'%',$(SLOW_LIBS)))|"

.PHONY: equiv equiv-rtl equiv-layout

equiv: equiv-rtl $(if $(LAYOUT_NETLIST),equiv-layout)

equiv-rtl:
	test -f "$(SYNTH_NETLIST)" || { echo "equiv: no synthesized netlist ($(SYNTH_NETLIST))"; exit 1; }
	test -f $(HINTS)/hints.lec || { echo "equiv: no synthesis stages in $(HINTS)"; exit 1; }
	rm -rf $(RTL_RUN)
	mkdir -p $(RTL_RUN)/in

# The RTL ties scan_out low, while the layout drives it from the chains, so
# it is left out on every side.
	$(SYNTH) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(RTL_RUN)/in/ref.findings -o $(RTL_RUN)/in/ref.v $(DESIGN_FILES) \
	  > $(RTL_RUN)/ref.log 2>&1
	python3 scripts/remove_ports.py $(SYNTH_NETLIST) $(RTL_RUN)/in/synth.v --top $(DESIGN_TOP) --port scan_out
	cp -r $(HINTS) $(RTL_RUN)/in/stages
	sed $(JOB_VALUES) tools/equiv_rtl.yaml > $(RTL_RUN)/job.yaml

# Synthesis names in its hints the keys that its netlist needs, such as
# clock_gates: as_enables once it has inferred clock gates.
	sed -n 's/^# the job needs //p' $(HINTS)/hints.lec >> $(RTL_RUN)/job.yaml

	echo "equiv: RTL against $(SYNTH_NETLIST), stages from $(HINTS)" | tee $(RTL_RUN)/run.log
	cd $(RTL_RUN) && $(EQUIV) --config job.yaml 2>&1 | tee -a run.log

equiv-layout:
	test -f "$(SYNTH_NETLIST)" -a -f "$(LAYOUT_NETLIST)" || { echo "equiv: no netlist ($(SYNTH_NETLIST), $(LAYOUT_NETLIST))"; exit 1; }
	rm -rf $(LAYOUT_RUN)
	mkdir -p $(LAYOUT_RUN)/in

# a layout database is written out as Verilog first
	case "$(LAYOUT_NETLIST)" in \
	  *.odb) printf 'read_db %s\nwrite_verilog %s\n' $(LAYOUT_NETLIST) $(LAYOUT_RUN)/written.v \
	    | $(PNR) /dev/stdin > $(LAYOUT_RUN)/write_verilog.log 2>&1 ;; \
	  *) cp $(LAYOUT_NETLIST) $(LAYOUT_RUN)/written.v ;; \
	esac
# The scan inputs are tied low in the layout's copy: with scan_en low they
# are never read, and the unused spare flops, which have no partner in
# synthesis, then drive nothing that is compared.
	python3 scripts/remove_ports.py $(LAYOUT_RUN)/written.v $(LAYOUT_RUN)/in/layout.v --top $(DESIGN_TOP) --port scan_out \
	  --tie-pin SCD
	python3 scripts/remove_ports.py $(SYNTH_NETLIST) $(LAYOUT_RUN)/in/synth.v --top $(DESIGN_TOP) --port scan_out
	sed $(JOB_VALUES) tools/equiv_layout.yaml > $(LAYOUT_RUN)/job.yaml

	echo "equiv: $(SYNTH_NETLIST) against $(LAYOUT_NETLIST)" | tee $(LAYOUT_RUN)/run.log
	cd $(LAYOUT_RUN) && $(EQUIV) --config job.yaml 2>&1 | tee -a run.log

# Metal-only ECO: make -f tools/equiv.mk equiv-eco NETLIST=layout SYNTH_NETLIST=patched synthesis.
# The patched RTL's files come from ECO_DESIGN, and the layout is compared
# with clock gates as enables (tools/equiv_eco_layout.yaml).
ECO_DESIGN ?= design_eco.json

.PHONY: equiv-eco equiv-eco-layout

equiv-eco: DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
equiv-eco: equiv-rtl equiv-eco-layout

equiv-eco-layout:
	test -f "$(SYNTH_NETLIST)" -a -f "$(LAYOUT_NETLIST)" || { echo "equiv: no netlist ($(SYNTH_NETLIST), $(LAYOUT_NETLIST))"; exit 1; }
	rm -rf $(LAYOUT_RUN)
	mkdir -p $(LAYOUT_RUN)/in
	python3 scripts/remove_ports.py $(LAYOUT_NETLIST) $(LAYOUT_RUN)/in/layout.v --top $(DESIGN_TOP) --port scan_out \
	  --tie-pin SCD
	python3 scripts/remove_ports.py $(SYNTH_NETLIST) $(LAYOUT_RUN)/in/synth.v --top $(DESIGN_TOP) --port scan_out
	sed $(JOB_VALUES) tools/equiv_eco_layout.yaml > $(LAYOUT_RUN)/job.yaml
	echo "equiv: $(SYNTH_NETLIST) against the ECO layout $(LAYOUT_NETLIST)" | tee $(LAYOUT_RUN)/run.log
	cd $(LAYOUT_RUN) && $(EQUIV) --config job.yaml 2>&1 | tee -a run.log
