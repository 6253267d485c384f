# Tools of each step; the Makefile names none of them

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
# The viewer's highlight needs its window, which stays open after an error in the script, hence the time-out
HIGHLIGHT_PICTURE = QT_QPA_PLATFORM=offscreen timeout 120 openroad -no_splash -gui
SIGNOFF = signoff
STREAM = klayout -zz -r
LAYOUT_COMPARE = strmcmp

# Commands the steps above need, checked before a CI run
TOOL_COMMANDS = signoff gatesyn laypnr eqcheck openroad klayout verilator poppy sby

.PHONY: tools-present
tools-present:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "missing: $$command"; exit 1; }; \
	done

# Gates of a metal-only change, on the spare cells' types
ECO_GATE_SYNTHESIS = gatesyn tools/eco_gates.tcl
