# A placed DEF with spare group 03 taken out: its cells, its tie nets and its
# pins on other nets. The floorplan and scan check must fail on it.
# Run as: awk -f spares_group_removed.awk DEF DEF
FNR == 1 {
  pass++
}

pass == 1 {
  if ($1 == "-" && $2 ~ /^spare_g03_/ && section == "COMPONENTS")
    components++
  if ($1 == "-" && $2 ~ /^spare_g03_low_/ && section == "NETS")
    nets++
  if ($1 == "COMPONENTS" || $1 == "NETS")
    section = $1
  next
}

$1 == "COMPONENTS" {
  print "COMPONENTS " $2 - components " ;"
  section = "COMPONENTS"
  next
}

$1 == "NETS" {
  print "NETS " $2 - nets " ;"
  section = "NETS"
  next
}

section == "COMPONENTS" && $1 == "-" && $2 ~ /^spare_g03_/ {
  next
}

section == "NETS" && $1 == "-" && $2 ~ /^spare_g03_low_/ {
  skipping = 1
}

skipping {
  if ($NF == ";")
    skipping = 0
  next
}

{
  gsub(/\( spare_g03_[a-z0-9_]+ [A-Z0-9]+ \) ?/, "")
  print
}
