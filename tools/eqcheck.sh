#!/bin/bash
# eqcheck.sh NETLIST STAGES WORK MAC_LANES FILE_LIST
# proves a stitched netlist equal to the RTL in functional mode: scan_en held at 0 and scan_out
# taken off both designs; eqcheck refuses links and inputs in its own folder, so it runs in the
# resolved work folder with its inputs one folder below
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$3
lanes=$4
file_list=$(realpath "$5")
root=$(pwd -P)

mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/inputs" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/inputs"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for memory in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
  libraries+=("$kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib")
done

# reference from the RTL, read as synthesis reads it
files=()
while read -r file; do
  case $file in
    "") ;;
    /*) files+=("$file") ;;
    *) files+=("$root/$file") ;;
  esac
done < "$file_list"
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
gatesyn ref --top garonne_sic "${library_options[@]}" -G "MAC_LANES=$lanes" \
  --remove-port scan_out --threads 8 \
  --findings "$work/inputs/reference.found" -o "$work/inputs/reference.v" "${files[@]}"

# netlist copy without the scan outputs
python3 - "$netlist" "$work/inputs/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
rest, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
if count != 1 or "scan_out" in head:
    sys.exit("scan_out port not found in " + sys.argv[1])
open(sys.argv[2], "w").write(head + ";" + rest)
PY

cp -r "$stages" "$work/inputs/stages"

library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: garonne_sic
verilog_design2_top: garonne_sic
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_dsp, clk_fe, clk_reg, clk_rec]
control_rule: off
constants: {scan_en: 0}
reset: {rst_dsp_n: 0, rst_fe_n: 0, rst_reg_n: 0, rst_rec_n: 0}
reset_cycles: 4
hints: ['inputs/stages']
threads: 8
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
YAML

cd "$work"
eqcheck --config job.yaml
