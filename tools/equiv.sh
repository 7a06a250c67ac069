#!/usr/bin/env bash
# Equivalence of a layout netlist and the RTL, with scan held off
set -uo pipefail

# Failures of the script itself exit 5 like eqcheck's own, never 1, because the self-test takes 1 as the refusal
# it expects.
trap 'echo "equiv: stopped at line $LINENO"; exit 5' ERR

[[ $# -ge 2 ]] || { echo "usage: equiv.sh NETLIST RUN_DIR [--plant-fault]"; exit 5; }
netlist=$1
run_dir=$2
plant_fault=${3:-}
scan_out=scan_out

for name in GATESYN EQCHECK TOP BANKS THREADS RTL_FILES LIBS STAGES EQUIV_BUDGET; do
  [[ -n ${!name:-} ]] || { echo "equiv: $name is not set"; exit 5; }
done
for file in "$netlist" "$STAGES/hints.lec"; do
  [[ -s $file ]] || { echo "equiv: $file is missing or empty"; exit 5; }
done

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the resolved
# folder and reads everything from in/ below it.
mkdir -p "$run_dir"
run_dir=$(realpath "$run_dir")
cd "$run_dir"
rm -rf in job.yaml report.json eqcheck.log eqcheck.out
mkdir in

# reference
"$GATESYN" ref --top "$TOP" -G "BANKS=$BANKS" --threads "$THREADS" \
  $(printf -- '--lib %s ' $LIBS) --remove-port "$scan_out" \
  --findings in/reference.findings -o in/reference.v $RTL_FILES > ref.log 2>&1 \
  || { tail -20 ref.log; exit 5; }

# netlist without the scan outputs
# The chains' last flops still drive the port's net, which stays behind as a plain wire.
awk -v top="$TOP" -v port="$scan_out" '
  $0 ~ "^module " top " *\\(" { header = 1 }
  header {
    text = text $0 "\n"
    if ($0 ~ /\);[ \t]*$/) {
      header = 0
      found += gsub("\n[ \t]*" port ",", "", text)
      found += gsub(",\n[ \t]*" port "\\);", ");", text)
      printf "%s", text
    }
    next
  }
  $1 == "output" && ($2 == port ";" || $3 == port ";") {
    sub(/output/, "wire")
    declared++
  }
  { print }
  END {
    if (found != 1 || declared != 1) {
      print "equiv: port " port " found " found + 0 " times in the header, declared " declared + 0 " times" > "/dev/stderr"
      exit 1
    }
  }' "$netlist" > in/netlist.v

# copies of clock gates
# The layout splits clock gates into copies; the copies are folded back into their gate where the netlist
# shows the same enable, clock and test enable, by trace or by the cells' Liberty functions, and refused
# otherwise.
python3 "$(dirname "$(realpath "$0")")/merge_gate_copies.py" in/netlist.v in/netlist_merged.v $LIBS \
  || { echo "equiv: the copies of clock gates could not be folded"; exit 5; }
mv in/netlist_merged.v in/netlist.v

# planted fault for the self-test
if [[ $plant_fault == --plant-fault ]]; then
  awk '
    !done && /^ *AND2x2_ASAP7_75t_[A-Z]+ / {
      sub(/AND2x2/, "OR2x2")
      print "equiv: planted an OR2 in place of the AND2 " $2 > "/dev/stderr"
      done = 1
    }
    { print }
    END { if (!done) exit 1 }' in/netlist.v > in/netlist_fault.v
  mv in/netlist_fault.v in/netlist.v
fi

cp -r "$STAGES" in/stages

# job
# Registers are free here because the reference names its registers by the RTL and the netlist by the flops.
quoted_libs=$(printf "'%s', " $LIBS)
cat > job.yaml <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: report.json
log_file: eqcheck.log
EOF

status=0
"$EQCHECK" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict:" eqcheck.out || tail -20 eqcheck.out
exit $status
