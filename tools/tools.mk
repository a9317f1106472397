# Tools and the command behind each step; tools/README.rst gives versions

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Synthesis: TOP OUT_DIR SDC THREADS RTL..
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout: an OpenROAD script, with its settings in the environment
LAYOUT = laypnr -exit -no_init -threads $(THREADS)

# Log checks: a constraint that matched nothing fails the step
CHECK_SYNTH_LOG = tools/hooks/check_log.sh synthesis
CHECK_LAYOUT_LOG = tools/hooks/check_log.sh layout

# Equivalence of a netlist or a placed database with the RTL
EQUIVALENCE = THREADS=$(THREADS) tools/equivalence.sh

# Four-state simulation: FILES.f and --top name the bench
SIMULATE = poppy sim

# Versions go into every stage's content stamp.
TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version

# Clock tree options of the layout tool beyond OpenROAD's. The skew bound
# keeps the tree from spending skew on timing, which would move the port
# registers off the mean clock arrival that the port budgets count from.
CTS_OPTIONS = -max_skew 30

# Layout tool settings beyond OpenROAD's for the top's back end, sourced by
# its stage scripts (LAYOUT_SETTINGS in their environment)
TOP_LAYOUT_SETTINGS = tools/hooks/top_layout.tcl

# A random start state of the tagger's registers and memories in the
# simulator, as Verilator's +verilator+rand+reset+2 gives in the sign-off bench
SIMULATE_RANDOM_START = --two-state=random:2 --two-state-module tagger
