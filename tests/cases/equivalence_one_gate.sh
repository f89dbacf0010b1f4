#!/bin/sh
# tests/cases/equivalence_one_gate.sh NETLIST OUT
# the first buffer or inverter that drives an output port (scan_out aside) changes into the other, so the
# port is inverted at once; a gate deeper in the logic can take the check many minutes to refute
set -eu

awk '
  # output ports
  /^ output / {
    name = $NF
    sub(/;$/, "", name)
    if (name == "scan_out") { print; next }
    if (NF == 3 && match($2, /^\[[0-9]+:[0-9]+\]$/)) {
      split(substr($2, 2, length($2) - 2), range, ":")
      for (bit = range[2]; bit <= range[1]; bit++) port[name "[" bit "]"] = 1
    } else {
      port[name] = 1
    }
    print
    next
  }

  # buffers and inverters, gathered up to the end of the instance
  holding { held = held "\n" $0 }
  !done && !holding && /^ sg13g2_(buf|inv)_[0-9]+ / { held = $0; holding = 1 }
  holding && /\);$/ {
    holding = 0
    if (match(held, /\.[XY]\([^()]*\)/)) {
      out = substr(held, RSTART + 3, RLENGTH - 4)
      if (out in port) {
        split(held, words, " ")
        cell = words[1]
        if (cell ~ /_buf_/) { other = cell; sub(/_buf_/, "_inv_", other); sub(/\.X\(/, ".Y(", held) }
        else { other = cell; sub(/_inv_/, "_buf_", other); sub(/\.Y\(/, ".X(", held) }
        sub(cell, other, held)
        printf "changed %s, which drives %s, from %s to %s\n", words[2], out, cell, other > "/dev/stderr"
        done = 1
      }
    }
    print held
    next
  }
  holding { next }
  { print }

  END { if (!done) { print "no buffer or inverter drives an output port" > "/dev/stderr"; exit 1 } }
' "$1" > "$2"
