# Chain table with one flop taken off chain CHAIN (default 14), from its top
# segment where it has one, so that the row still adds up
BEGIN {
  FS = ","
  OFS = ","
  if (chain == "") chain = 14
}
NR > 1 && $1 == chain {
  if ($7 > 0) $7 -= 1
  else $6 -= 1
  $8 -= 1
}
{ print }
