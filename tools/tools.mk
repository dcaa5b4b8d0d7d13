# Tool commands for the Makefile

THREADS := 8

# Synthesis
SYNTHESIS_TOOL := gatesyn
SYNTHESIS := $(SYNTHESIS_TOOL) tools/synth.tcl
SYNTHESIS_CLOCK_GATE := ICGx1_ASAP7_75t_L

# Place and route
ROUTER_TOOL := laypnr
ROUTER := $(ROUTER_TOOL) -exit -no_init -no_splash -threads $(THREADS)
ROUTER_HOOKS := tools/hooks

# Pictures, in the open OpenROAD build, and a small copy for documents
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)
SHRINK := convert -resize 50% -colors 32

# GDS merge, in KLayout's Python module
GDS_MERGE := $(PYTHON_EXE)

# Floorplan and scan targets, checked in the open OpenROAD build
CHECK := openroad -exit -no_init -no_splash -threads 1

# Flat timing across the levels, in the place-and-route tool's timer, which reads the slices' parasitics
# onto their instances (read_spef -path)
FLAT_TIMING := env FLAT_TOOL_NOTES=tools/flat/link_notes.tcl $(ROUTER_TOOL) -exit -no_init -no_splash -threads 4

# Sign-off
SIGNOFF := signoff

TOOL_FILES := tools/tools.mk tools/synth.tcl $(wildcard $(ROUTER_HOOKS)/*.tcl)
