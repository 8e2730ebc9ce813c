#!/bin/sh
# decoder unit bench: three channels, two bootstraps each, both runs of the bench, four
# faulty models that it must reject, then the quality check on stations, a tone, an echo at
# the guard's edge, a carrier, a DC offset and noise
#
# An argument runs only the runs whose names match it (a shell pattern) and keeps vectors
# that are already there, as the planted-fault checks do.
set -e
cd "$(dirname "$0")/../../.."
out=build/dec/unit
select=$1
mkdir -p $out

# vectors, four at a time
vectors() {
  name=$1
  shift
  if [ -n "$select" ] && [ -f $out/$name/quality.hex ]; then
    return 0
  fi
  OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 tests/unit/dec/vectors.py --out $out/$name "$@" > $out/$name.txt
}

vectors aligned --seed 1 --positions 0 41 --levels -20 -32 &
first=$!
vectors late --seed 4 --positions 20 5 --levels -40 -10 --error 1 &
second=$!
vectors early --seed 7 --positions 1 40 --levels -26 -14 --error -1 &
third=$!
vectors tone --seed 2 --positions 3 30 --levels -20 -30 --kinds tone tone
wait $first
wait $second
wait $third
vectors echo --seed 9 --positions 5 20 --levels -20 -24 --kinds echo echo &
first=$!
vectors carrier --seed 3 --positions 0 41 --levels -20 -26 --kinds carrier station &
second=$!
vectors dc --seed 5 --positions 12 7 --levels -20 -20 --kinds dc dc &
third=$!
vectors noise --seed 6 --positions 33 2 --levels -18 -24 --kinds noise noise
wait $first
wait $second
wait $third
vectors held --seed 8 --positions 17 25 --levels -22 -20 --kinds station carrier

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dec_tb -Mdir $out/obj -o dec_tb \
  tests/unit/dec/dec_tb.sv rtl/dec_top.sv rtl/dec_source.sv rtl/dec_farrow.sv rtl/dec_spectrum.sv \
  rtl/dec_multiply.sv rtl/dec_fft.sv rtl/dec_fft_butterfly.sv rtl/dec_fft_twiddle.sv rtl/clock_gate.sv \
  rtl/models/ICGx1_ASAP7_75t_R.sv rtl/sram_2048x39.sv rtl/models/fakeram7_2048x39.sv -j 4 > $out/build.log

passed=0
failed=0
run() {
  name=$1
  shift
  case $name in
    ${select:-*}) ;;
    *) return 0 ;;
  esac
  if $out/obj/dec_tb "$@" > $out/$name.log 2>&1 && grep -q "^BENCH PASS" $out/$name.log; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $out/$name.log)"
  fi
}

run aligned_basic +vectors=$out/aligned +test=basic +block=128 +lane=3
run aligned_abort +vectors=$out/aligned +test=abort +block=160 +lane=4
run late_basic +vectors=$out/late +test=basic +block=160 +lane=1
run late_abort +vectors=$out/late +test=abort +block=128 +lane=2 +registered
run early_basic +vectors=$out/early +test=basic +block=128 +lane=2 +registered
run early_hold +vectors=$out/early +test=hold +block=160 +lane=3

# vectors from the model with one datapath fault must fail in a stage check
for fault in accumulator middle cross twiddle; do
  case fault_$fault in
    ${select:-*}) ;;
    *) continue ;;
  esac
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

# second pass and verdict against the model; the shift is 3 unless given, and with
# shift_other it holds only in the cycle of each start
run quality_stations +vectors=$out/aligned +test=quality +block=128 +lane=3
run quality_tone +vectors=$out/tone +test=quality +block=160 +lane=2 +registered
run quality_echo +vectors=$out/echo +test=quality +block=128 +lane=1 +registered
run quality_carrier +vectors=$out/carrier +test=quality +block=128 +lane=3
run quality_dc +vectors=$out/dc +test=quality +block=128 +lane=1
run quality_noise +vectors=$out/noise +test=quality +block=160 +lane=4
run quality_off_carrier +vectors=$out/carrier +test=quality +block=128 +lane=3 +shift=0
run quality_start_cycle_on +vectors=$out/carrier +test=quality +block=128 +lane=3 +shift=3 +shift_other=0
run quality_start_cycle_off +vectors=$out/carrier +test=quality +block=128 +lane=3 +shift=0 +shift_other=15

# dec_abort in the cycle before, of and after the store of the carrier's cause-3 record,
# alone (bin map) and followed at once by a new start (preemption); the store cycle comes
# from a run without the abort
$out/obj/dec_tb +vectors=$out/carrier +test=quality +block=128 +lane=3 > $out/store.log 2>&1 || true
store=$(sed -n 's/^first record stored in cycle //p' $out/store.log)
if [ -z "$store" ]; then
  failed=$((failed + 1))
  echo "FAIL no store cycle in $out/store.log"
  store=0
fi
for offset in -1 0 1; do
  run quality_abort_$offset +vectors=$out/carrier +test=qabort +block=128 +lane=3 +store=$store +offset=$offset
  run quality_preempt_$offset +vectors=$out/carrier +test=qabort +block=128 +lane=3 +store=$store +offset=$offset +restart
done

# a DECODED record held in the register while the next decode is rejected
run quality_held +vectors=$out/held +test=qhold +block=128 +lane=2 +registered

echo "$passed passed, $failed failed"
test $failed -eq 0 -a $passed -gt 0
