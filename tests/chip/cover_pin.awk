# deliberate test fault: the obstruction grown 2 um over one pin on Metal2 to Metal5
# usage: awk -v pin=NAME -f tests/chip/cover_pin.awk beq.lef beq.lef > covered.lef

FNR == NR && $1 == "PIN" && $2 == pin {
  inside = 1
}

FNR == NR && inside && $1 == "RECT" {
  x0 = $2 - 2
  y0 = $3 - 2
  x1 = $4 + 2
  y1 = $5 + 2
  found = 1
  inside = 0
}

FNR == NR {
  next
}

$1 == "OBS" {
  obstruction = 1
}

obstruction && $1 == "END" && NF == 1 {
  if (!found) {
    print "no pin " pin > "/dev/stderr"
    exit 1
  }
  split("Metal2 Metal3 Metal4 Metal5", layers, " ")
  for (i = 1; i <= 4; i++) {
    printf "    LAYER %s ;\n      RECT %g %g %g %g ;\n", layers[i], x0, y0, x1, y1
  }
  obstruction = 0
}

{
  print
}
