# ============================================================================
# softmax_equiv_fault.awk
# Softmax netlist copy with one product gate inverted
# ============================================================================

# Run as: awk -v module=NAME -v register=NAME -f softmax_equiv_fault.awk
# NETLIST NETLIST NETLIST. The first pass finds the D net of the register's
# flop, the second the gate that drives it, and the third prints the module
# with that XOR2 turned into an XNOR2 or the other way round.

FNR == 1 {
  pass++
}

# Module bounds
$1 == "module" {
  inside = (substr($2, 2) == module || substr($2, 2) == module "(")
}

pass == 1 && inside && $1 ~ /^[A-Za-z]/ && substr($2, 2) ~ /\$_[A-Z0-9_]+_$/ {
  name = substr($2, 2)
  sub(/\$_[A-Z0-9_]+_$/, "", name)
  in_register = (name == register)
}

pass == 1 && inside && in_register && /^ *\.D\(/ {
  data_net = $0
  sub(/^ *\.D\(/, "", data_net)
  sub(/\),?$/, "", data_net)
  in_register = 0
}

pass == 2 && inside && $NF == "(" {
  header = FNR
  cell_type = $1
}

pass == 2 && inside && data_net != "" && $0 ~ /^ *\.Y\(/ {
  net = $0
  sub(/^ *\.Y\(/, "", net)
  sub(/\),?$/, "", net)
  if (net == data_net) {
    driver_line = header
    driver_type = cell_type
  }
}

pass == 3 && FNR == 1 {
  if (data_net == "") {
    print "no flop of register " register " in module " module > "/dev/stderr"
    exit 1
  }
  if (driver_type !~ /^X(N)?OR2/) {
    print "register " register " is driven by " driver_type ", not by an XOR2 or XNOR2" > "/dev/stderr"
    exit 1
  }
}

pass == 3 && inside {
  if (FNR == driver_line) {
    if (driver_type ~ /^XOR2/) {
      sub(/XOR2/, "XNOR2")
    } else {
      sub(/XNOR2/, "XOR2")
    }
  }
  print
}

$1 == "endmodule" {
  inside = 0
}
