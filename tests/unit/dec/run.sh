#!/bin/sh
# decoder unit bench: three channels, two bootstraps each, both runs of the bench, then
# four faulty models that it must reject
set -e
cd "$(dirname "$0")/../../.."
out=build/dec/unit
mkdir -p $out

python3 tests/unit/dec/vectors.py --out $out/aligned --seed 1 --positions 0 41 --levels -20 -32
python3 tests/unit/dec/vectors.py --out $out/late --seed 4 --positions 20 5 --levels -40 -10 --error 1
python3 tests/unit/dec/vectors.py --out $out/early --seed 7 --positions 1 40 --levels -26 -14 --error -1

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dec_tb -Mdir $out/obj -o dec_tb \
  tests/unit/dec/dec_tb.sv rtl/dec_top.sv rtl/dec_source.sv rtl/dec_farrow.sv rtl/dec_spectrum.sv \
  rtl/dec_multiply.sv rtl/dec_fft.sv rtl/dec_fft_butterfly.sv rtl/dec_fft_twiddle.sv rtl/clock_gate.sv \
  rtl/models/ICGx1_ASAP7_75t_R.sv rtl/sram_2048x39.sv rtl/models/fakeram7_2048x39.sv -j 4 > $out/build.log

passed=0
failed=0
for run in "aligned basic 128 3" "aligned abort 160 4" "late basic 160 1" "late abort 128 2 +registered" \
    "early basic 128 2 +registered" "early hold 160 3"; do
  set -- $run
  if $out/obj/dec_tb +vectors=$out/$1 +test=$2 +block=$3 +lane=$4 $5 > $out/$1_$2.log 2>&1 && grep -q "^BENCH PASS" $out/$1_$2.log; then
    passed=$((passed + 1))
    echo "pass $*"
  else
    failed=$((failed + 1))
    echo "FAIL $* (see $out/$1_$2.log)"
  fi
done

# vectors from the model with one datapath fault must fail in a stage check
for fault in accumulator middle cross twiddle; do
  python3 tests/unit/dec/vectors.py --out $out/fault_$fault --seed 1 --positions 0 41 --levels -20 -32 \
    --fault $fault > $out/fault_$fault.txt
  if $out/obj/dec_tb +vectors=$out/fault_$fault +test=basic +block=128 +lane=3 > $out/fault_$fault.log 2>&1; then :; fi
  if grep -q "^BENCH PASS" $out/fault_$fault.log || ! grep -q "words differ" $out/fault_$fault.log; then
    failed=$((failed + 1))
    echo "FAIL fault $fault passed the stage checks (see $out/fault_$fault.log)"
  else
    passed=$((passed + 1))
    echo "pass fault $fault: $(grep -c 'words differ' $out/fault_$fault.log) stages differ"
  fi
done
echo "$passed passed, $failed failed"
test $failed -eq 0
