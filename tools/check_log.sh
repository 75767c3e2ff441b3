#!/bin/sh
log=$1
found=$(grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing|no such)|unconstrained endpoint|unclocked register' "$log")
if [ -n "$found" ]; then
    echo "$found" | head -20
    echo "$log: constraints do not hold (lines above)"
    exit 1
fi
