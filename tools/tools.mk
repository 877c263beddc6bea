# synthesis
# A constraint that synthesis could not apply is only a warning there (SDC-), so the log is read for it.
SYNTHESIS = gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) 2> $(1)/synth.log && \
	! grep -E '^(Warning|ERROR): \[SDC-' $(1)/synth.log
SYNTHESIS_VERSION = gatesyn --version

# layout
export FLOW_HOOKS := tools/hooks
ROUTER = laypnr -threads $(THREADS) -exit -log $(2) $(1)
ROUTER_VERSION = laypnr --version

# simulation
SIMULATOR = poppy sim
SIMULATOR_VERSION = poppy --version

# equivalence
EQUIVALENCE = tools/equivalence.sh $(1) $(2) $(3)
LAYOUT_EQUIVALENCE = tools/layout_equivalence.sh $(1) $(2) $(3)
EQUIVALENCE_VERSION = eqcheck --version
