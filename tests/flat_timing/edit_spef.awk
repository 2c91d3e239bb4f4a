# Writes a SPEF with one net changed, for the self-test's bad cases: with ohms set, the net's
# first resistor (the one at its driver) takes that value; with drop set, the net is left out.
# usage: awk -v net=NAME -v ohms=VALUE -f edit_spef.awk IN.spef > OUT.spef (or -v drop=1)

/^\*NAME_MAP/ {
  in_map = 1
}

in_map && $2 == net {
  index_name = $1
}

/^\*D_NET/ {
  in_map = 0
  in_net = ($2 == net || $2 == index_name)
  in_resistors = 0
}

in_net && /^\*RES/ {
  in_resistors = 1
}

in_net && drop {
  if (/^\*END/) {
    in_net = 0
  }
  next
}

in_resistors && NF == 4 && ohms != "" {
  $4 = ohms
  in_resistors = 0
}

/^\*END/ {
  in_net = 0
  in_resistors = 0
}

{
  print
}
