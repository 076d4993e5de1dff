# the setup arc of q_data[3] made 0.5 ns longer
/pin\("q_data\[3\]"\)/ { in_pin = 1 }
in_pin && /^ *timing\(\) *\{/ { in_timing = 1; depth = 0; setup = 0; held = "" }
in_timing {
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if ($0 ~ /timing_type : setup_rising/) setup = 1
  held = held $0 "\n"
  if (depth == 0) {
    count = split(held, lines, "\n")
    for (i = 1; i < count; i++) {
      line = lines[i]
      if (setup && line ~ /^ *(values\()?"/) {
        out = ""
        while (match(line, /-?[0-9]+\.?[0-9]*(e-?[0-9]+)?/)) {
          out = out substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) + 0.5)
          line = substr(line, RSTART + RLENGTH)
        }
        line = out line
      }
      print line
    }
    in_timing = 0
    if (setup) in_pin = 0
  }
  next
}
{ print }
