# tools of each step
SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck

# pinned thread counts, so that runs repeat
LAYOUT_THREADS := 8

# the place-and-route tool's tree builder spends skew on timing unless it is bounded; 0 asks for its
# tightest tree under each regional gate, which keeps clk_dsp skew near 0.1 ns. It builds at the slow
# corner, where 0.18 ns at a register's clock pin stays under the sign-off's 150 ps at typical
CTS_TOOL_ARGS := -max_skew 0 -max_sink_slew 0.18

# settings of the routing stage that only the place-and-route tool's own commands state
export ROUTE_TOOL_HOOK := tools/route_hook.tcl

# commands for the Makefile and flow/flow.mk
# SYNTHESIZE OUT_DIR MAC_LANES SDC FILE_LIST writes OUT_DIR/garonne_sic.v and OUT_DIR/stages
SYNTHESIZE = $(SYNTHESIS_TOOL) tools/synth.tcl
# LAYOUT SCRIPT runs an OpenROAD Tcl script and exits
LAYOUT = $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit
# PROVE_EQUAL NETLIST STAGES WORK_DIR MAC_LANES FILE_LIST
PROVE_EQUAL = tools/eqcheck.sh
# PROVE_UNEQUAL takes the same words and passes only on a proved difference
PROVE_UNEQUAL = tools/eqcheck_unequal.sh
# SIMULATE takes the simulator's file list, model and top options
SIMULATE = $(SIMULATOR) sim


# versions, which the content stamps include
SYNTHESIS_VERSION = $(shell $(SYNTHESIS_TOOL) --version)
LAYOUT_VERSION = $(shell $(LAYOUT_TOOL) -version)
EQUIVALENCE_VERSION = $(shell $(EQUIVALENCE_TOOL) --version)
