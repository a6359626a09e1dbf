#!/bin/sh
level=$1
clocks=$2
echo "input_paths:"
echo "  - ['in/reference.v', 'in/reference.v.boxes']"
echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
echo "verilog_design1_top: '$level'"
echo "verilog_design2_top: '$level'"
printf "liberty_files: ["
sed "s/.*/'&'/" build/kit/lib_ss.list | paste -sd, | tr -d '\n'
echo "]"
echo "mode: replace"
echo "golden_x: free"
echo "coarse_cells: true"
echo "clock: [$clocks]"
echo "constants: {scan_en: 0}"
echo "hints: ['in/stages']"
echo "threads: 8"
echo "budget_wall_s: 900"
echo "report_json: 'report.json'"
