#!/bin/sh
# usage: prove.sh OUT_DIR NAME proved|refuted SLANG_OPTIONS FILE...
# Writes the proof wrapper as an AIG from a start of zeros, with its output bad, and runs the sequential
# prover on it. A proof passes only when the prover's verdict is the one expected; an undecided end fails.
set -e
out=$1
name=$2
expect=$3
options=$4
shift 4
mkdir -p "$out"

yosys -q -l "$out/$name.yosys.log" -p "
  read_slang $options $*
  hierarchy
  proc
  flatten
  memory -nomap
  memory_map
  opt_clean
  async2sync
  setundef -undriven -zero
  setundef -zero -init
  opt -fast -nodffe -nosdff
  techmap
  opt -fast -nodffe -nosdff
  dffunmap
  aigmap
  opt_clean
  write_aiger -zinit $out/$name.aig
"

prlimit --cpu=900 yosys-abc -c "read_aiger $out/$name.aig; print_stats; dprove" > "$out/$name.abc.log" 2>&1 || true
grep -v '^$' "$out/$name.abc.log" | tail -4
if grep -qi "Networks are equivalent" "$out/$name.abc.log"; then
  verdict=proved
elif grep -qi "Networks are not equivalent" "$out/$name.abc.log"; then
  verdict=refuted
else
  verdict=undecided
fi
echo "$name: $verdict, expected $expect"
test "$verdict" = "$expect"
