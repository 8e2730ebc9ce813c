#!/bin/sh
# usage: tests/unit/dec_fft/run.sh, from any folder
set -e
cd "$(dirname "$0")/../../.."
build=build/dec_fft
python3 tests/unit/dec_fft/vectors.py $build/vectors
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
    --top-module dec_fft_tb -Mdir $build/verilator \
    -f tests/unit/dec_fft/dec_fft.f > $build/verilator.log
$build/verilator/Vdec_fft_tb +verilator+error+limit+1000 +vectors=$build/vectors | tee $build/run.log
grep -q '^BENCH PASS' $build/run.log
