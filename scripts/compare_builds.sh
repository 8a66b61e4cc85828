#!/usr/bin/env bash
# usage: scripts/compare_builds.sh BUILD_A BUILD_B
# Prints each stage's stamp and output digest in two build folders, in flow order,
# and names the first stage whose output differs.
set -uo pipefail
a=$1
b=$2
stages="1_synth:1_synth.v 2_floorplan:2_floorplan.odb 3_grid:3_grid.odb 4_place:4_place.odb
  5_1_tree:5_1_tree.odb 5_2_ports:5_2_ports.odb 5_cts:5_cts.odb 6_groute:6_groute.odb
  6_repair:6_repair.odb 7_route:7_route.odb 7_extract:7_route.spef 8_eco:8_eco.odb final:final.odb
  final_extract:final.spef"

digest() {
  [ -f "$1" ] && sha256sum "$1" | cut -c 1-12 || echo missing
}

first=
printf '%-14s %-12s %-12s %-12s %-12s %s\n' stage "stamp A" "stamp B" "output A" "output B" result
for entry in $stages; do
  stage=${entry%%:*}
  file=${entry#*:}
  stamp_a=$(digest "$a/stamps/$stage")
  stamp_b=$(digest "$b/stamps/$stage")
  out_a=$(digest "$a/$file")
  out_b=$(digest "$b/$file")
  if [ "$out_a" = missing ] || [ "$out_b" = missing ]; then
    result="not compared"
  elif [ "$out_a" = "$out_b" ]; then
    result=same
  else
    result=differs
    [ -z "$first" ] && first=$stage
  fi
  printf '%-14s %-12s %-12s %-12s %-12s %s\n' "$stage" "$stamp_a" "$stamp_b" "$out_a" "$out_b" "$result"
done
echo "first stage whose output differs: ${first:-none}"
