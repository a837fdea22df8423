# Moves the first vertical M3 wire of the first held net by one track (36 nm) to the east
BEGIN {
  while ((getline name < changed) > 0) skip[name] = 1
}
/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets && $1 == "-" { net = $2 }
nets && !done && !(net in skip) && $1 == "NEW" && $2 == "M3" && $3 == "(" && $8 == "*" {
  x = $4
  sub("\\( " x " ", "( " (x + 36) " ")
  sub("\\( \\* ", "( " (x + 36) " ")
  done = 1
  print "moved an M3 wire of " net " from x " x " to " (x + 36) > "/dev/stderr"
}
{ print }
