# gate-level checks on the signed-off layout
GATE_NETLIST ?= $(CURDIR)/build/flow/ifs/final.v
GATE_ODB ?= $(CURDIR)/build/flow/ifs/final.odb
GATE_SPEF ?= $(CURDIR)/build/flow/ifs/final.spef
# read in functional mode with the clock tree built, so the project's SDC rather than the
# numeric copy that the flow writes
GATE_SDC ?= $(CURDIR)/flow/constraints/ifs.sdc

gate_power_inputs = --netlist $(GATE_NETLIST) --odb $(GATE_ODB) --spef $(GATE_SPEF) --sdc $(GATE_SDC)

.PHONY: scan-shift test-scan-shift idle-power test-idle-power

# every chain shifted in Icarus, about 2 minutes
scan-shift:
	bash tests/scan_shift/run.sh --netlist $(GATE_NETLIST)

# a swapped link and a closed clock gate must fail
test-scan-shift:
	bash tests/scan_shift/run.sh --netlist $(GATE_NETLIST) --self-test

# workload on the netlist in Verilator, then OpenSTA at TT, about 10 minutes with the build
idle-power:
	bash tests/idle_power/run.sh $(gate_power_inputs)

# the load window given as the idle one must fail
test-idle-power:
	bash tests/idle_power/run.sh $(gate_power_inputs) --self-test
