# Read-back of the hand-off views

# The abstract and timing views go into the place-and-route tool, and the netlists, parasitics and
# constraints into its timer.
VIEW_TIMER := $(ROUTER_TOOL) -exit -no_init -no_splash -threads $(THREADS)
VIEW_TOOL_NOTES := tools/views/notes.tcl

# The GDS, in KLayout's Python module
GDS_READ := $(PYTHON_EXE)
