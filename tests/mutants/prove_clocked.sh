#!/bin/sh
# usage: prove_clocked.sh OUT_DIR NAME proved|refuted "CHPARAM_OPTIONS" WRAPPER FILE...
# For proofs over several free-running clocks. The wrapper is Verilog with its monitors on the global
# clock and its top module named after its file; the other files are SystemVerilog. Every clock and
# latch becomes logic sampled in each step, registers without an initial value start free, and the
# wrapper's output bad must never rise. The property prover runs first and a bounded search after it,
# because the prover is slow to find the deep failures of the bad cases. An undecided end fails.
set -e
out=$1
name=$2
expect=$3
parameters=$4
wrapper=$5
shift 5
top=$(basename "$wrapper" .v)
mkdir -p "$out"
start=$(date +%s)

yosys -q -l "$out/$name.yosys.log" -p "
  read_slang --ignore-assertions $*
  read_verilog -formal -sv $wrapper
  chparam $parameters $top
  hierarchy -top $top
  proc
  flatten
  memory -nomap
  memory_map
  opt_clean
  clk2fflogic
  opt_clean
  setundef -undriven -zero
  opt -fast
  techmap
  opt -fast
  aigmap
  opt_clean -purge
  write_aiger -zinit $out/$name.aig
"

prlimit --cpu=900 yosys-abc -c "read_aiger $out/$name.aig; print_stats; pdr -T 60" > "$out/$name.abc.log" 2>&1 || true
if ! grep -q -e "Property proved" -e "was asserted in frame" "$out/$name.abc.log"; then
  prlimit --cpu=900 yosys-abc -c "read_aiger $out/$name.aig; &get; bmc3 -F 120 -T 600" >> "$out/$name.abc.log" 2>&1 || true
fi
grep -E "i/o =|was asserted|No output asserted|Property" "$out/$name.abc.log" | sed 's/\x1b\[[0-9;]*m//g'
if grep -q "Property proved" "$out/$name.abc.log"; then
  verdict=proved
elif grep -q "was asserted in frame" "$out/$name.abc.log"; then
  verdict=refuted
else
  verdict=undecided
fi
echo "$name: $verdict, expected $expect ($(( $(date +%s) - start )) s)"
test "$verdict" = "$expect"
