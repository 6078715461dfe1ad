# the reset edge test on the routed netlists, with rst_n falling at several points of a cycle
RESET_EDGE_DIR := $(BUILD)/reset_edge
RESET_EDGE_CASE_DIR = tests/cases
RESET_EDGE_BENCH = tb/pbc_tb_pkg.sv tb/pbc_tb_l2.sv tb/pbc_tb.sv
RESET_EDGE_NETLIST_CASES ?= reset_edge
RESET_EDGE_NETLIST ?= $(TOP_FINAL)/pbc.v
RESET_EDGE_PARTITIONS ?= $(BUILD)/pbc_lane/final/pbc_lane.v $(BUILD)/pbc_packer/final/pbc_packer.v

RESET_EDGE_MACROS = $(wildcard tb/macros/*.sv)
RESET_EDGE_NETLIST_SOURCES = $(RESET_EDGE_DIR)/netlist/cells.v $(RESET_EDGE_MACROS) \
  rtl/common/pbc_pkg.sv $(RESET_EDGE_NETLIST) $(RESET_EDGE_PARTITIONS) $(RESET_EDGE_BENCH)

# cell models from the libraries for the cells the netlists use, as the scan check builds them;
# fill and tap cells have no function in the libraries and become empty modules
RESET_EDGE_CELL_MODELS = import re, sys; sys.path.insert(0, "scripts"); import scan_sim; \
  text = "".join(open(path).read() for path in sys.argv[3:]); \
  names = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M)); \
  cells, missing = scan_sim.read_liberty(sys.argv[2].split(), names); \
  physical = [n for n in missing if re.match(r"(TAPCELL|FILLER|DECAP)", n)]; \
  set(missing) - set(physical) and scan_sim.fail("no library cell for " + " ".join(sorted(set(missing) - set(physical)))); \
  cells.update({n: {"pins": {}, "ff": None, "gate": False} for n in physical}); \
  open(sys.argv[1], "w").write("".join(scan_sim.Cell(n, cells[n]).model() for n in sorted(cells)))

# $(1): folder, $(2): sources, $(3): cases, or every case when empty, $(4): name of the step
# A case named <test>_<seed> runs with +test and +seed. Only a zero exit with BENCH PASS and no
# BENCH FAIL in the log passes.
define reset_edge_run
cases="$(3)"; \
[ -n "$$cases" ] || cases=$$(ls $(RESET_EDGE_CASE_DIR) 2>/dev/null | sed -n 's/\.stim$$//p'); \
[ -n "$$cases" ] || { echo "$(4): FAIL, no cases in $(RESET_EDGE_CASE_DIR)"; exit 1; }; \
status=0; \
for name in $$cases; do \
  mkdir -p $(1)/$$name; \
  case $$name in \
    *_[0-9]*) run="+test=$${name%_*} +seed=$${name##*_}" ;; \
    *) run="+test=$$name" ;; \
  esac; \
  printf '%s\n' $(abspath $(2)) $$run +case_dir=$(abspath $(RESET_EDGE_CASE_DIR)) > $(1)/$$name/files.f; \
  ($(call simulate,$(1)/$$name,pbc_tb)); echo $$? > $(1)/$$name/exit.txt; \
  log=$(1)/$$name/log.txt; \
  if [ -s $$log ] && [ "$$(cat $(1)/$$name/exit.txt)" = 0 ] && grep -q "^BENCH PASS" $$log \
    && ! grep -q "BENCH FAIL" $$log; then \
    echo "$(4) $$name: pass"; \
  else \
    echo "$(4) $$name: FAIL"; grep "BENCH FAIL" $$log | head -n 3; status=1; \
  fi; \
done; \
exit $$status
endef

.PHONY: reset-edge-netlist
reset-edge-netlist:
	@for file in $(RESET_EDGE_NETLIST) $(RESET_EDGE_PARTITIONS); do \
	  test -s $$file || { echo "reset-edge-netlist: FAIL, no netlist $$file"; exit 1; }; \
	done
	rm -rf $(RESET_EDGE_DIR)/netlist
	mkdir -p $(RESET_EDGE_DIR)/netlist
	python3 -c '$(RESET_EDGE_CELL_MODELS)' $(RESET_EDGE_DIR)/netlist/cells.v '$(LIBS_SS)' \
	  $(RESET_EDGE_NETLIST) $(RESET_EDGE_PARTITIONS)
	@$(call reset_edge_run,$(RESET_EDGE_DIR)/netlist,$(RESET_EDGE_NETLIST_SOURCES),$(RESET_EDGE_NETLIST_CASES),reset-edge-netlist)
