# Tools of each step; the Makefile names none of them

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
SIGNOFF = signoff
STREAM = klayout -zz -r
