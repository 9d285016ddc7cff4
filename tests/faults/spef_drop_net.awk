# Deliberate bad input: the parasitics of one net (awk -v net=NAME) are left out, as if the extraction had missed it.
/^\*NAME_MAP/ {
  in_map = 1
}
in_map && $2 == net {
  mapped = $1
}
/^\*D_NET / {
  in_map = 0
  if ($2 == net || $2 == mapped) {
    skipping = 1
    dropped = 1
  }
}
!skipping {
  print
}
skipping && /^\*END/ {
  skipping = 0
}
END {
  if (!dropped) {
    print "spef_drop_net.awk: no net " net > "/dev/stderr"
    exit 1
  }
}
