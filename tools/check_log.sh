#!/bin/sh
log=$1
# STA-1122 names arcs that the kit's fast RVT view leaves out of its XOR and XNOR cells, not a
# constraint.
found=$(grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing|no such)|unconstrained endpoint|unclocked register' "$log" \
    | grep -v 'STA-1122')
if [ -n "$found" ]; then
    echo "$found" | head -20
    echo "$log: constraints do not hold (lines above)"
    exit 1
fi
