# ============================================================================
# synth_cells.awk
# Cell counts by unit from the Yosys statistics
# ============================================================================

# Input is the synth_stat.txt report that ORFS writes at the end of synthesis.

/=== design hierarchy ===/ {
  section = 1
  next
}

# The tree of units comes first, and the summed cell list after a second header
section == 1 && /Count including submodules/ {
  headers++
  if (headers == 2) section = 2
  next
}

# Yosys gives the top's count with its submodules and every other module's own
section == 1 && $2 ~ /^[0-9]/ {
  rows++
  own[rows] = $1
  name[rows] = $3
  indent[rows] = index($0, $3) - (index($0, " " $2 " ") + length($2) + 2)
  next
}

section == 2 && $3 ~ /_ASAP7_75t_/ {
  cell = $3
  flavor = cell
  sub(/.*_ASAP7_75t_/, "", flavor)
  flavors[flavor] += $1
  standard += $1
  if (cell ~ /^(DFF|SDF)/) flops += $1
  if (cell ~ /^(BUF|HB)/) buffers += $1
  if (cell ~ /^TIE/) ties += $1
  next
}

section == 2 && $3 ~ /^fakeram/ {
  macros += $1
}

END {
  print "Cells by unit, each count including its submodules"
  print ""
  printf "%8d  %s\n", own[1], name[1]
  for (i = 2; i <= rows; i++) {
    if (indent[i] > 2) continue
    total = own[i]
    for (j = i + 1; j <= rows && indent[j] > indent[i]; j++) total += own[j]
    printf "%8d  %s%s\n", total, substr("  ", 1, indent[i]), name[i]
  }
  print ""
  printf "%-24s %8d\n", "standard cells", standard
  printf "%-24s %8d\n", "macros", macros
  printf "%-24s %8d\n", "flip-flops", flops
  printf "%-24s %8d\n", "buffers", buffers
  printf "%-24s %8d\n", "tie cells", ties
  printf "%-24s %8d\n", "logic cells", standard - buffers - ties
  print ""
  split("L R SL", order, " ")
  split("LVT RVT SLVT", names, " ")
  for (i = 1; i <= 3; i++) {
    printf "%-24s %8d  %5.1f%%\n", names[i] " cells", flavors[order[i]], standard ? 100 * flavors[order[i]] / standard : 0
  }
}
