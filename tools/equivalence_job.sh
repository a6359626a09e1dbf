#!/bin/sh
level=$1
clocks=$2
findings=$3
echo "input_paths:"
echo "  - ['in/reference.v', 'in/reference.v.boxes']"
echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
echo "verilog_design1_top: '$level'"
echo "verilog_design2_top: '$level'"
printf "liberty_files: ["
sed "s/.*/'&'/" build/kit/lib_ss.list | paste -sd, | tr -d '\n'
echo "]"
echo "mode: replace"

# x of the reference
# A read past the end of an array (SV-276, "x Index" in the findings) gives an x that synthesis fills with
# a value of its own, and the search cannot show that the index never gets there. Such an x is then taken
# as any value, which the verdict line names.
[ -r "$findings" ] || { echo "no findings file: $findings" >&2; exit 1; }
if grep -q '^x Index' "$findings"; then
  echo "golden_x: dont_care"
else
  echo "golden_x: free"
fi

echo "coarse_cells: true"
echo "clock: [$clocks]"
echo "constants: {scan_en: 0}"
echo "hints: ['in/stages']"
echo "threads: 4"
echo "budget_wall_s: 240"
echo "report_json: 'report.json'"
