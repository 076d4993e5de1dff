# group x13_y05 taken out: its cells, its tie nets and its supply pins
/^COMPONENTS / { components = 1 }
/^END COMPONENTS/ { components = 0 }
/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
components && $2 ~ /^spare_x13_y05_/ { next }
nets && $1 == "-" && $2 ~ /^spare_x13_y05_/ { dropping = 1 }
dropping {
  if ($NF == ";") {
    dropping = 0
  }
  next
}
{
  gsub(/ \( spare_x13_y05_[A-Za-z0-9_]+ [A-Za-z0-9_]+ \)/, "")
  print
}
