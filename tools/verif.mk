# Simulator and equivalence commands of the verification checks

# Four-state simulation: the script fills in {top}, {seed} and {files}
SIMULATE_FOUR_STATE = poppy sim --threads 1 --timescale 1ps/1ps -nospecify --top {top} --seed {seed} -f {files}

# Equivalence: the flow's synthesis again with its inner stages, which guide the proof
EQUIVALENCE_THREADS := 4
EQUIVALENCE_BUDGET_S := 3600
EQUIVALENCE_SYNTHESIZE = FLOW_RESULTS=$(EQUIVALENCE_DIR)/synth EQCHECK_STAGES=$(EQUIVALENCE_DIR)/inputs/stages \
	EQCHECK_THREADS=$(EQUIVALENCE_THREADS) gatesyn --run-record $(EQUIVALENCE_DIR)/synth/synth.run.json tools/eqcheck_synth.tcl

# Reference of the RTL, without the scan outputs
EQUIVALENCE_REFERENCE = gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --threads $(EQUIVALENCE_THREADS) \
	$(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) --findings $(EQUIVALENCE_DIR)/inputs/ref.findings \
	-o $(EQUIVALENCE_DIR)/inputs/ref.v $(RTL)

# Job files from their templates: the netlist against the RTL, and a layout netlist against the synthesized one
equivalence_job = libraries=$$(printf "'%s', " $(SLOW_LIBS)); sed -e "s|@LIBERTY@|$${libraries%, }|" \
	-e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" -e "s|@BUDGET@|$(2)|" $(1)
EQUIVALENCE_LAYOUT_BUDGET_S := 600
EQUIVALENCE_JOB = $(call equivalence_job,tools/eqcheck_job.yaml,$(EQUIVALENCE_BUDGET_S))
EQUIVALENCE_LAYOUT_JOB = $(call equivalence_job,tools/eqcheck_layout_job.yaml,$(EQUIVALENCE_LAYOUT_BUDGET_S))

# The check itself, run in the job's folder; only exit 0 is a pass
EQUIVALENCE_CHECK = eqcheck --config job.yaml

# Saturation bench, compiled to a program of its own: the script fills in {dir}, {top} and {files}
SATURATION_BUILD = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 1 --Mdir {dir} --top-module {top} \
	-o bench -Itb/models -Itb {files}
