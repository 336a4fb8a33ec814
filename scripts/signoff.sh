#!/usr/bin/env bash
# Sign-off of one revision: both levels to GDS, the signoff command at each
# level, then the project's own checks. Every step runs; the exit status says
# whether all passed.
set -uo pipefail
cd "$(dirname "$0")/.."

rev=${REV:-a}
threads=${NUM_THREADS:-4}
out=build/signoff
failed=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  "$@" || failed+=("$name")
}

# signoff's verdict is its last line; only SIGNOFF PASS counts
verdict() {
  local name=$1
  signoff run "signoff/$name.toml" -D rev="$rev" -j "$threads" > "$out/$name-$rev.log" 2>&1
  tail -n 40 "$out/$name-$rev.log"
  tail -n 1 "$out/$name-$rev.log" | grep -q "^SIGNOFF PASS"
}

mkdir -p "$out"
# The top takes four ECO passes (Makefile, ECO_PASSES; runs/pass_13.rst),
# TOP_ECO_PASSES sets fewer; the partition always takes two.
step port-build make hand-off LEVEL=mld_port REV="$rev" NUM_THREADS="$threads" ECO_PASSES=2
step top-build make hand-off LEVEL=mld_top REV="$rev" NUM_THREADS="$threads" ECO_PASSES="${TOP_ECO_PASSES:-4}"
step port-signoff verdict mld_port
step top-signoff verdict mld_top

# Own checks
so_port=$out/mld_port-$rev
so_top=$out/mld_top-$rev
step flat-timing python3 scripts/checks/flat_runs.py --rev "$rev" --threads "$threads" \
  --top-netlist "$so_top/layout/final.v" --port-netlist "$so_port/layout/final.v" \
  --top-spef "$so_top/parasitics/{corner}.spef" --port-spef "$so_port/parasitics/{corner}.spef" \
  --out "$out/flat-$rev"
for level in mld_port mld_top; do
  step "$level-figures" env REV="$rev" ODB="build/$level-$rev/final.odb" \
    openroad -no_init -no_splash -exit scripts/checks/layout_figures.tcl
done
step ir-split python3 scripts/checks/ir_split.py "$so_port/report.json" "$so_top/report.json"
step scan-sim make --no-print-directory scan-sim REV="$rev" NUM_THREADS="$threads"
step reset-sim make --no-print-directory reset-sim REV="$rev"
if [ "$rev" = b ]; then
  for level in mld_port mld_top; do
    step "$level-pins" env A_ODB="build/$level-a/final.odb" B_ODB="build/$level-b/final.odb" \
      openroad -no_init -no_splash -exit scripts/checks/compare_pins.tcl
  done
fi

echo
if [ "${#failed[@]}" -gt 0 ]; then
  echo "signoff.sh: revision $rev, failed: ${failed[*]}"
  exit 1
fi
echo "signoff.sh: revision $rev, every step passed"
