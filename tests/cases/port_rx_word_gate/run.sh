#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    Word gate mutant proof and its bad inputs
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../../.."
BUILD=${WORD_GATE_BUILD:-build/port_rx_word_gate}
SBY=tests/cases/port_rx_word_gate/lorca_port_rx_word_gate.sby
WORD_GATE_MUTANTS=$(pwd)/$BUILD/mutants
export WORD_GATE_MUTANTS
mkdir -p "$WORD_GATE_MUTANTS"

status=0

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Each copy must differ from the RTL in its module line and the edited line
# alone, so that a changed RTL line stops the run instead of proving nothing
mutate() {
  name=$1
  shift
  sed -e 's/^module lorca_port_rx #(/module lorca_port_rx_mutant #(/' "$@" rtl/lorca_port_rx.sv \
    > "$WORD_GATE_MUTANTS/$name.sv"
  changed=$(diff rtl/lorca_port_rx.sv "$WORD_GATE_MUTANTS/$name.sv" | grep -c '^>')
  if [ "$changed" != 2 ]; then
    echo "FAIL mutant $name: $changed lines changed instead of 2"
    exit 1
  fi
}

mutate word_gate     -e "/^  assign word_enable = /s/ && !fragment_done && / \&\& 1'b1 \&\& /"
mutate early_word    -e "/^  assign word_enable = /s/(nibble_count == 2'd3)/(nibble_count == 2'd2)/"
mutate store_on_done -e "/^  assign store  /s/ && !fragment_done;/;/"

run_task() {
  rm -rf "${BUILD:?}/$1"
  timeout 3300 sby -f -d "$BUILD/$1" "$SBY" "$1" > "$BUILD/$1.log" 2>&1
  grep -E 'summary: (Elapsed clock|successful|counterexample|  failed|  reached|engine)|DONE' "$BUILD/$1.log" \
    | sed 's/^SBY *[0-9:]* //'
}

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

run_task word_gate
if grep -q 'summary: successful proof by k-induction' "$BUILD/word_gate.log" \
   && grep -q 'DONE (PASS, rc=0)' "$BUILD/word_gate.log"; then
  echo "INFO word gate mutant proved equivalent"
else
  echo "FAIL word gate mutant not proved, see $BUILD/word_gate.log"
  status=1
fi

# The mutant's extra load must be reachable, or the proof says nothing
run_task word_gate_reach
if grep -q 'reached cover statement lorca_port_rx_word_gate.word_differs' "$BUILD/word_gate_reach.log" \
   && grep -q 'DONE (PASS, rc=0)' "$BUILD/word_gate_reach.log"; then
  echo "INFO the word registers of the two receivers can differ"
else
  echo "FAIL word registers never seen to differ, see $BUILD/word_gate_reach.log"
  status=1
fi

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# A counterexample from reset must be found, naming the expected assertion
expect_fail() {
  name=$1
  miss=$2
  run_task "$name"
  if grep -q 'DONE (FAIL, rc=2)' "$BUILD/$name.log" \
     && grep -q 'summary: counterexample trace \[basecase\]' "$BUILD/$name.log" \
     && grep -Eq "summary: +failed assertion lorca_port_rx_word_gate\.$miss .* step [0-9]+" "$BUILD/$name.log"; then
    echo "INFO $name: proof fails as expected"
  else
    echo "FAIL $name: proof did not fail with $miss, see $BUILD/$name.log"
    status=1
  fi
}

# Word register loaded one nibble early
expect_fail early_word valid_word_equal

# Buffer written in a fragment's last cycle
expect_fail store_on_done buffer_write_enable_equal

exit $status
