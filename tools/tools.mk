# ----------------------------------------------------------------------------
# tools.mk : tool programs and their command lines
# ----------------------------------------------------------------------------

# Programs
SYNTH_EXE   ?= gatesyn
PNR_EXE     ?= /usr/local/bin/laypnr

# Synthesis: a Tcl script that reads its settings from the environment
SYNTH_SCRIPT_FILE := tools/synth.tcl
SYNTH_CMD    = $(SYNTH_EXE) $(SYNTH_SCRIPT_FILE)

# Layout: the stock flow runs every stage on the place-and-route tool
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR_EXE)
PNR_CMD       = $(PNR_EXE) -no_splash -exit

# Error lines of a layout session: a tool message, and the line that ends a
# script on an uncaught Tcl error. Warning lines, as a Tcl regular expression.
PNR_ERROR_PATTERN   = ^\[ERROR |^Error:
PNR_WARNING_PATTERN = ^\[WARNING\s

# Dont-use cells
# The platform bars the weak and scan cells. DFFHQx4 is added because it has
# no scan twin. LVT is the main flavour and SLVT the fast one, so RVT logic is
# barred; the clock-gate wrapper instantiates the RVT ICG, which stays as
# written.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* *_ASAP7_75t_R

# One line of the synthesis log with cells, area and slack
SYNTH_SUMMARY = grep -h "FLOW-040"

# Netlist simulation: a file list and the top are appended. The cells' timing
# blocks stay off, so the netlist runs on zero delays.
SIM_EXE         ?= poppy
NETLIST_SIM_CMD  = $(SIM_EXE) sim -nospecify --threads $(THREADS)
