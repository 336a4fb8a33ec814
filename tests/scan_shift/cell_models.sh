#!/usr/bin/env bash
# Cell models for gate-level simulation, built from the kit's Liberty into build/sim_cells
set -euo pipefail
cd "$(dirname "$0")/../.."

platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
lib_dir=$platform/lib/NLDM
out=build/sim_cells/asap7_cells.v

libraries=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libraries+=("$lib_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz)
  done
  libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || { echo "cell models: missing $library" >&2; exit 1; }
done

if [ -f "$out" ] && [ -z "$(find "${libraries[@]}" "$0" -newer "$out")" ]; then
  exit 0
fi

# read_liberty leaves out the clock gates, which sim/asap7_icg.sv models.
mkdir -p "$(dirname "$out")"
script=""
for library in "${libraries[@]}"; do
  script+="read_liberty -ignore_miss_func -ignore_miss_dir $library; "
done
yosys -q -l build/sim_cells/cell_models.log -p "$script opt_clean; write_verilog -noattr $out.new"
mv -f "$out.new" "$out"
echo "cell models: $(grep -c '^module' "$out") cells in $out"
