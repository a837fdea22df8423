#!/bin/bash
# The whole sign-off from this checkout: layout and views, the sign-off command, then the
# project's own checks of the targets that it does not measure. Keeps going after a failure.
# Arguments go to the sign-off command (--record writes runs/signoff.csv).
cd "$(dirname "$0")/.."
mkdir -p build/signoff
final=build/haarlem_ce/final
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "build/signoff/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
  fi
  grep -E '^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF|figures:|scan shift|x check|slvt share|liberty agreement|pin order|clock trees|abutment|largest window|handoff|start check|def compare|router check|rule check|antenna|wiring|clock spacing|column compare|seam sweep|contracts|push write|eight|scan inputs|all passed|[0-9]+ failed)' \
    "build/signoff/$name.log" | head -n 60
}

# The newest release and the column on it first: make builds the earlier blocks they start from,
# and the sign-offs of the releases before, whose sources have not changed, follow
# Release 1.5: the functional ECO on the 1.4 block, with the same checks, the new cases on the
# 1.4 RTL and the clock rule on every net that it routed
eco15=build/haarlem_ce_eco15/final
step eco15-layout make eco15-synth eco15-views
step eco15-signoff signoff run signoff/haarlem_ce_eco15.toml --out build/signoff/eco15 "$@"
step eco15-bench-1-4-rtl make eco15-bench-1-4-rtl eco15-mend-reverts
step eco15-scan-shift make eco15-scan-shift
step eco15-reset-check make eco15-reset-check
step eco15-clock-trees grep -qx 'clock trees: pass' build/haarlem_ce_eco15/reports/clock_final.txt
step eco15-clock-corners make eco15-clock-corners
step eco15-floorplan make eco15-floorplan
step eco15-views make eco15-check-views
step eco15-slvt-share python3 scripts/slvt_share.py $eco15/haarlem_ce.v
step eco15-routed-timing cat $eco15/haarlem_ce_timing.txt
step eco15-abutment make eco15-abutment
step eco15-handoff make eco15-handoff
step eco15-clock-spacing make eco15-clock-spacing check-eco15-clock-spacing-cases

# Release 1.3: two 1.5 instances merged flat into the column, its sign-off, the seam swept
# across the clock window, and the bus through eight instances
step column-layout make column-layout column-picture
step column-compare make column-compare check-column-compare-cases
step column-scan-unread make column-scan-unread check-column-scan-unread-cases
# Ten cores: each timing session of the column holds about 3 GB beside the command's own 19 GB
step column-signoff signoff run signoff/haarlem_ce_column.toml -j 10 --out build/signoff/column "$@"
# The sweep's bad case (make check-column-seam-cases, a window of +-150 ps that must fail on
# hold) takes as long again, and runs outside the release
step column-seam-sweep make column-seam-sweep
step column-eight make column8-full

# Release 1.0
step layout make layout views
step signoff signoff run signoff/haarlem_ce.toml --out build/signoff/full "$@"
step scan-shift make scan-shift SCAN_NETLIST=$final/haarlem_ce.v
step reset-check make x-check
step clock-trees grep -qx 'clock trees: pass' build/haarlem_ce/reports/clock_final.txt
step clock-corners make clock-corners
step floorplan python3 scripts/check_floorplan.py $final/haarlem_ce.def --settings flow/settings.tcl \
  --chains build/haarlem_ce/scan_chains.tsv
step views make check-views
step slvt-share python3 scripts/slvt_share.py $final/haarlem_ce.v
step routed-timing cat $final/haarlem_ce_timing.txt
step abutment make check-abutment
step handoff make handoff check-handoff

# Release 1.1: the ECO on the 1.0 block, with the same checks
eco=build/haarlem_ce_eco/final
step eco-layout make eco-views
step eco-signoff signoff run signoff/haarlem_ce_eco.toml --out build/signoff/eco "$@"
step eco-scan-shift make eco-scan-shift
step eco-reset-check make eco-reset-check
step eco-clock-trees grep -qx 'clock trees: pass' build/haarlem_ce_eco/reports/clock_final.txt
step eco-clock-corners make eco-clock-corners
step eco-floorplan make eco-floorplan
step eco-views make eco-check-views
step eco-slvt-share python3 scripts/slvt_share.py $eco/haarlem_ce.v
step eco-routed-timing cat $eco/haarlem_ce_timing.txt
step eco-abutment make eco-abutment
step eco-handoff make eco-handoff

# Release 1.2: the metal-only ECO on the 1.1 block, with the same checks and those of the route
eco12=build/haarlem_ce_eco12/final
step eco12-layout make eco12-synth eco12-views
step eco12-signoff signoff run signoff/haarlem_ce_eco12.toml --out build/signoff/eco12 "$@"
step eco12-route-check make eco12-route-check check-eco12-route-cases
step eco12-scan-shift make eco12-scan-shift
step eco12-reset-check make eco12-reset-check
step eco12-clock-trees grep -qx 'clock trees: pass' build/haarlem_ce_eco12/reports/clock_final.txt
step eco12-clock-corners make eco12-clock-corners
step eco12-floorplan make eco12-floorplan
step eco12-views make eco12-check-views
step eco12-slvt-share python3 scripts/slvt_share.py $eco12/haarlem_ce.v
step eco12-routed-timing cat $eco12/haarlem_ce_timing.txt
step eco12-changed-paths make eco12-changed-paths
step eco12-abutment make eco12-abutment
step eco12-handoff make eco12-handoff

step eco12-change-nets make eco12-change-nets
step eco12-clock-spacing-cases make check-eco12-clock-spacing-cases
step eco12-clock-spacing make eco12-clock-spacing
step eco12-contracts make contracts-1-2
step eco12-push-write make check-contracts-push-write-cases contracts-push-write

# Release 1.4: three nets of the 1.2 block routed again to the clock rule's spacing, with the same
# checks and those of the route. The 1.2 step above keeps its failure, since the 1.2 DEF stays as
# released; the start check below holds it to exactly the three nets that 1.4 routes again.
eco14=build/haarlem_ce_eco14/final
step eco14-layout make eco14-views
step eco14-signoff signoff run signoff/haarlem_ce_eco14.toml --out build/signoff/eco14 "$@"
step eco14-route-check make eco14-route-check check-eco14-route-cases
step eco14-scan-shift make eco14-scan-shift
step eco14-clock-trees grep -qx 'clock trees: pass' build/haarlem_ce_eco14/reports/clock_final.txt
step eco14-clock-corners make eco14-clock-corners
step eco14-floorplan make eco14-floorplan
step eco14-views make eco14-check-views
step eco14-slvt-share python3 scripts/slvt_share.py $eco14/haarlem_ce.v
step eco14-routed-timing cat $eco14/haarlem_ce_timing.txt
step eco14-changed-paths make eco14-changed-paths eco14-rerouted-paths
step eco14-abutment make eco14-abutment
step eco14-handoff make eco14-handoff
step eco14-clock-spacing make eco14-clock-spacing check-eco14-clock-spacing-start

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
