#!/bin/sh
# stands in for the layout command in tests/checks/gate.sh: the session of mode MODE gives the case's figures,
# in the form that flow/checks/gate.tcl writes; its arguments (-log FILE flow/checks/gate.tcl) are not read
cp "$GATE_CASE/$MODE.figures" "$FIGURES"
