#!/bin/sh
# Equivalence of a layout netlist against the RTL
set -e

# Read the netlist, the synthesis stages, the output folder and the RTL files from the command line
netlist=$(realpath "$1")
stages=$(realpath "$2")
out=$3
shift 3
lib_dir=$PLATFORM_DIR/lib/NLDM

rm -rf "$out"
mkdir -p "$out/inputs"
out=$(realpath "$out")

libs=""
lib_list=""
for flavour in RVT LVT SLVT; do
    for file in "$lib_dir"/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*; do
        libs="$libs --lib $file"
        lib_list="$lib_list, '$file'"
    done
done
libs="$libs --lib $lib_dir/fakeram_256x128.lib"
lib_list="${lib_list#, }, '$lib_dir/fakeram_256x128.lib'"

echo "equivalence: reference from the RTL"
gatesyn ref --top parnaiba_erc $libs --remove-port scan_out --findings "$out/inputs/findings.txt" \
    -o "$out/inputs/reference.v" "$@"

# Take scan_out off the netlist as off the reference
# scan_en is held low in the job, so the chains drop out of the comparison.
echo "equivalence: netlist without scan_out"
perl -0pe 's/,\s*scan_out\s*\)/)/ or s/(\(\s*)scan_out,\s*/$1/ or s/\bscan_out,\s*//; s/^ output \[16:0\] scan_out;/ wire [16:0] scan_out;/m' \
    "$netlist" > "$out/inputs/netlist.v"
cp -r "$stages" "$out/inputs/stages"

# Let unknown bits of the reference take any value
# The findings name undriven nets and x in the RTL. The check then compares only where the RTL defines a
# value, so each finding is printed for the designer.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$out/inputs/findings.txt"; then
    golden_x=dont_care
fi

cat > "$out/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: parnaiba_erc
verilog_design2_top: parnaiba_erc
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, apb_pclk]
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
ignored_cells: ['TAPCELL_ASAP7_75t_R']
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
JOB

echo "equivalence: checking"
cd "$out"
eqcheck --config job.yaml
