# Cell models from Liberty: only the ports are traced
/^module / {
  split("", ports)
  hidden = 0
}

/^  (input|output|inout) / {
  name = $NF
  sub(/;$/, "", name)
  ports[name] = 1
}

/^  (wire|reg) / && !hidden {
  name = $NF
  sub(/;$/, "", name)
  if (!(name in ports)) {
    print "  /* verilator tracing_off */"
    hidden = 1
  }
}

/^endmodule/ && hidden {
  print "  /* verilator tracing_on */"
}

{ print }
