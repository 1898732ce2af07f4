#!/bin/bash
# ROUTE OF THE CHANGED NETS, IN ROUNDS
# Called by the eco1-route stage (eco/eco1.mk) with ECO1_FLOW, FLOW_DIR,
# FLOW_HOME, OPENROAD (the command and its thread count) and ECO1_LEFS set.
#
# Round 1: hold.py writes the scratch design from the edit's DEF, every
# unchanged net held as special wiring; route.tcl routes the changed nets;
# splice.py puts their wiring into the edited database. markers.tcl then has
# the router's own check list its markers around the routed nets, on the
# spliced database and on release 1.0's final database. The router checks no
# corner-to-corner spacing against special wiring, so the splice leaves
# routed wire ends diagonal to held ones on the next track. patch.py
# lengthens each such routed end past the held corner, and the check runs
# again. keepouts.py takes the markers that are still new. Any further round
# routes those markers' nets again, from the patched result, with the
# marker's gap added to the other net as a keep-out (on M2 the other net is
# routed again too). The stage ends when a round leaves no new marker, or
# after ECO1_ROUTE_ROUNDS rounds (default 1) with the markers left listed in
# reports/keepouts_N.txt. Rounds without patches did not converge
# (runs/eco1.rst, runs eco1-7 to eco1-9).
#
# Within a round, should a held wire block a new pin, the router leaves a
# short against it: such nets are routed too, and the route runs again, at
# most four times in all.
set -u -o pipefail
F=$ECO1_FLOW
ROUNDS=${ECO1_ROUTE_ROUNDS:-1}
fail() { echo "ECO1 route: $*" >&2; exit 1; }

cp "$F/changed_nets.txt" "$F/route_nets.txt"
cp "$F/changed_nets.txt" "$F/round_nets.txt"
: > "$F/reports/keepouts.txt"
: > "$F/reports/exempt.txt"
rm -f "$F"/reports/route_drc.rpt* "$F"/reports/markers_* "$F"/reports/blocking_nets_* "$F"/reports/area_* \
  "$F"/reports/keepouts_* "$F"/reports/round_nets_* "$F"/reports/patches_*
input_def=$F/edit.def
input_odb=$F/edit.odb

for round in $(seq 1 $ROUNDS); do
  routed=0
  for attempt in 1 2 3 4; do
    log=$F/logs/hold_${round}_${attempt}.log
    openroad -python -no_init eco/eco1/hold.py --lef $ECO1_LEFS --keepouts "$F/reports/keepouts.txt" \
      --exempt "$F/reports/exempt.txt" -- \
      "$input_def" "$F/round_nets.txt" "$F/new_cells.txt" "$F/scratch.def" 2>&1 | tee "$log" || fail "hold.py failed"
    grep -q '^HOLD: ' "$log" || fail "hold.py printed no summary"
    cat "$F/scratch.def.released" >> "$F/round_nets.txt"
    rm -f "$F/reports/route_drc.rpt"
    if $OPENROAD eco/eco1/route.tcl 2>&1 | tee "$F/logs/route_${round}_${attempt}.log"; then
      routed=1
      break
    fi
    [ -f "$F/reports/route_drc.rpt" ] || fail "the route failed without a marker report"
    [ $attempt -lt 4 ] || break
    sed -n 's/.*srcs: //p' "$F/reports/route_drc.rpt" | tr ' ' '\n' | sed -n 's/^net://p' | sort -u \
      | grep -vxF -f "$F/round_nets.txt" > "$F/reports/blocking_nets_${round}_${attempt}.txt" \
      || fail "markers left in round $round, attempt $attempt, and none with a held net"
    cat "$F/reports/blocking_nets_${round}_${attempt}.txt" >> "$F/round_nets.txt"
  done
  [ $routed = 1 ] || fail "markers left after four attempts in round $round"
  cat "$F/round_nets.txt" >> "$F/route_nets.txt"
  awk '!seen[$0]++' "$F/route_nets.txt" > "$F/route_nets.tmp" && mv "$F/route_nets.tmp" "$F/route_nets.txt"
  cp "$F/round_nets.txt" "$F/reports/round_nets_${round}.txt"

  openroad -python -no_init eco/eco1/splice.py "$input_odb" "$F/scratch_routed.def" \
    "$F/round_nets.txt" "$F/routed_${round}.odb" --def "$F/routed_${round}.def" 2>&1 \
    | tee "$F/logs/splice_${round}.log" || fail "splice.py failed"
  grep -q '^SPLICE: wires of' "$F/logs/splice_${round}.log" || fail "splice.py printed no summary"
  [ $round -eq 1 ] || rm -f "$input_odb" "$input_def"
  input_odb=$F/routed_${round}.odb
  input_def=$F/routed_${round}.def
  cp "$F/route_nets.txt" "$F/reports/exempt.txt"

  # The area follows the routed nets; release 1.0's markers are listed once
  # for each area.
  area=$F/reports/area_$(md5sum < "$F/route_nets.txt" | cut -c1-12).txt
  mark() {
    ECO1_MARK_ODB=$1 ECO1_MARK_NETS=$F/route_nets.txt ECO1_MARK_AREA=$area ECO1_MARK_OUT=$2 \
      $OPENROAD eco/eco1/markers.tcl > "$3" 2>&1 || fail "markers.tcl failed, see $3"
    grep -q '^ECO1 markers: ' "$3" || fail "markers.tcl printed no summary, see $3"
  }
  mark "$input_odb" "$F/reports/markers_${round}.rpt" "$F/logs/markers_${round}.log"
  [ -f "$area.release.rpt" ] || mark "$FLOW_DIR/final.odb" "$area.release.rpt" "$F/logs/markers_release_${round}.log"

  # A routed wire end that stops diagonal to a held one is lengthened past
  # it, and the router's check runs again on the patched database.
  openroad -python -no_init eco/eco1/patch.py "$input_odb" "$F/scratch_routed.def" "$F/reports/markers_${round}.rpt" \
    "$area.release.rpt" "$F/round_nets.txt" "$F/patched_${round}.odb" --def "$F/patched_${round}.def" 2>&1 \
    | tee "$F/reports/patches_${round}.txt" || fail "patch.py failed"
  grep -q '^PATCH: ' "$F/reports/patches_${round}.txt" || fail "patch.py printed no summary"
  input_odb=$F/patched_${round}.odb
  input_def=$F/patched_${round}.def
  mark "$input_odb" "$F/reports/markers_${round}_patched.rpt" "$F/logs/markers_${round}_patched.log"

  python3 eco/eco1/keepouts.py "$F/reports/markers_${round}_patched.rpt" "$area.release.rpt" "$F/route_nets.txt" \
    "$F/round_nets.txt" "$F/reports/keepouts.txt" "$F/reports/next_nets.txt" 2>&1 | tee "$F/reports/keepouts_${round}.txt"
  status=${PIPESTATUS[0]}
  grep -q '^KEEPOUTS: ' "$F/reports/keepouts_${round}.txt" || fail "keepouts.py printed no summary"
  echo "ECO1 route: round $round routed $(wc -l < "$F/round_nets.txt") nets, $(wc -l < "$F/route_nets.txt") in all, $(wc -l < "$F/reports/keepouts.txt") keep-outs in all"
  case $status in
    0) cp "$input_odb" "$F/routed.odb"
       echo "ECO1 route: no new marker after round $round"
       exit 0 ;;
    2) if [ $round -eq $ROUNDS ]; then
         cp "$input_odb" "$F/routed.odb"
         echo "ECO1 route: new markers left after $ROUNDS rounds, see $F/reports/keepouts_$round.txt"
         exit 0
       fi
       cp "$F/reports/next_nets.txt" "$F/round_nets.txt" ;;
    *) fail "new markers that no keep-out can mend in round $round" ;;
  esac
done
fail "no round was run"
