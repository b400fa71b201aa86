#!/bin/sh
# =============================================================================
# run_requant_counts.sh  Readout time at every requantizer count
# =============================================================================

set -eu

cd "$(dirname "$0")/.."
work=build/bench/requant_counts
limit=2400
status=0

# Behavioural clock gate for Verilator, which can't read the kit's UDP model
mkdir -p "$work"
cat > "$work/ICGx1_ASAP7_75t_R.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

for count in 1 2 3 4; do
  copy="$work/count$count"
  rm -rf "$copy"
  mkdir -p "$copy"

  # RTL copy with the count set in the package
  cp -r rtl "$copy/rtl"
  sed -i "s/localparam int REQUANT_COUNT *= *[0-9]*;/localparam int REQUANT_COUNT   = $count;/" "$copy/rtl/tracery_pkg.sv"
  if ! grep -q "REQUANT_COUNT   = $count;" "$copy/rtl/tracery_pkg.sv"; then
    echo "count $count: REQUANT_COUNT not found in tracery_pkg.sv"
    exit 1
  fi

  # Design files as design.json lists them, taken from the copy
  files=$(python3 -c '
import glob, json, sys
design = json.load(open("design.json"))
names = []
for pattern in design["files"]:
    names += sorted(glob.glob(pattern.replace("rtl/", sys.argv[1] + "/rtl/", 1)))
print(" ".join(names))' "$copy")

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --Mdir "$copy/obj" --top-module tracery_dwc_tb -o tb \
    $files models/*.sv "$work/ICGx1_ASAP7_75t_R.sv" tb/tracery_dwc_tb.sv > "$copy/build.log" 2>&1 || {
    echo "count $count: build failed, see $copy/build.log"
    status=1
    continue
  }

  "$copy/obj/tb" +test=workload +period_ns=1 > "$copy/run.log" 2>&1 || true
  readout=$(sed -n 's/^FIGURE readout_cycles //p' "$copy/run.log")
  reported=$(sed -n 's/^FIGURE requantizers //p' "$copy/run.log")

  # The run passes, reports its own count and keeps the product in bounds
  if ! grep -q "^BENCH PASS" "$copy/run.log" || grep -q "BENCH FAIL" "$copy/run.log"; then
    echo "count $count: workload failed, see $copy/run.log"
    status=1
  elif [ "$reported" != "$count" ] || [ -z "$readout" ]; then
    echo "count $count: INFO reports ${reported:-nothing}, readout ${readout:-missing}"
    status=1
  elif [ $((readout * count)) -gt $limit ]; then
    echo "count $count: readout $readout cycles, product $((readout * count)) over $limit"
    status=1
  else
    echo "count $count: readout $readout cycles, product $((readout * count))"
  fi
done

if [ $status -eq 0 ]; then
  echo "REQUANT COUNTS PASS"
else
  echo "REQUANT COUNTS FAIL"
fi
exit $status
