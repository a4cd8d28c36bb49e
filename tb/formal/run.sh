#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${FORMAL_OUT:-$root/build/formal}
threads=${FORMAL_THREADS:-3}
tiles=${SIDE_BY_SIDE_TILES:-2000}
seed=${SIDE_BY_SIDE_SEED:-1}
failures=0

rm -rf "$out"
mkdir -p "$out/src"

# the line must read exactly as expected, so that a changed RTL file stops the run
mutate() {
  local file=$1 line=$2 expected=$3 replacement=$4
  local found
  found=$(sed -n "${line}p" "$file")
  if [[ "$found" != "$expected" ]]; then
    echo "ERROR: $file line $line is '$found', expected '$expected'" >&2
    exit 1
  fi
  awk -v number="$line" -v text="$replacement" 'NR == number { print text; next } { print }' "$file" > "$file.new"
  mv "$file.new" "$file"
}

# sources
cp "$root/rtl/kdt_pkg.sv" "$root/rtl/kdt_conflict_queue.sv" "$root/rtl/kdt_clock_gate.sv" "$out/src/"
cp "$root/tb/xcheck/ICGx1_ASAP7_75t_L.v" "$here/queue_miter.sv" "$here/queue_environment.svh" "$out/src/"
cp "$here/queue.sby" "$here/emitter.sby" "$out/"

# mutant 106 and a copy with a visible fault on top of it
queue=$out/src/kdt_conflict_queue_106.sv
cp "$root/rtl/kdt_conflict_queue.sv" "$queue"
mutate "$queue" 1 "module kdt_conflict_queue" "module kdt_conflict_queue_mutant"
mutate "$queue" 81 "      if (push_any & (write_pointer == pointer_t'(k))) begin" \
  "      if (1'b1 & (write_pointer == pointer_t'(k))) begin"
cp "$queue" "$out/src/kdt_conflict_queue_106_bad.sv"
mutate "$out/src/kdt_conflict_queue_106_bad.sv" 82 "        entries[k] <= in0_valid ? in0_data : in1_data;" \
  "        entries[k] <= in0_data;"

# emitter with its environment, and the two survivors and a visible fault for the simulation
emitter=$out/src/kdt_emitter_checked.sv
cp "$root/rtl/kdt_emitter.sv" "$emitter"
last=$(grep -n '^endmodule$' "$emitter" | cut -d: -f1)
if [[ $(grep -c '^endmodule$' "$emitter") != 1 ]]; then
  echo "ERROR: rtl/kdt_emitter.sv does not hold exactly one module" >&2
  exit 1
fi
sed -i "$((last - 1)) r $here/emitter_probe.svh" "$emitter"
sed -i "$((last - 1)) r $here/emitter_environment.svh" "$emitter"

make_emitter() {
  local name=$1 line=$2 expected=$3 replacement=$4
  cp "$root/rtl/kdt_emitter.sv" "$out/src/$name.sv"
  mutate "$out/src/$name.sv" 1 "module kdt_emitter" "module $name"
  mutate "$out/src/$name.sv" "$line" "$expected" "$replacement"
}
make_emitter kdt_emitter_16 188 "        delta_store[k] <= delta_inner;" \
  "        delta_store[k] <= (k == 5) ? (delta_inner ^ 6'd8) : delta_inner;"
make_emitter kdt_emitter_23 436 "        position_column[b] = open_position[b][j];" \
  "        position_column[b] = open_position[(b == 1) ? 5 : b][j];"
make_emitter kdt_emitter_bad 436 "        position_column[b] = open_position[b][j];" \
  "        position_column[b] = open_position[(b == 5) ? 1 : b][j];"

# one sby task, its outcome against the expected one
prove() {
  local label=$1 config=$2 task=$3 expected=$4
  local begin rc outcome seconds
  begin=$(date +%s)
  (cd "$out" && sby -f "$config.sby" "$task") > "$out/${config}_$task.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - begin ))
  outcome=$(grep -o 'DONE ([A-Z]*' "$out/${config}_$task.log" | tail -1 | cut -c7-)
  outcome=${outcome:-ERROR}
  if [[ "$outcome" == PASS && $rc != 0 ]]; then
    outcome=ERROR
  fi
  if [[ "$outcome" == "$expected" ]]; then
    echo "RESULT $label: $outcome as expected, ${seconds} s"
  else
    echo "RESULT $label: $outcome, expected $expected, ${seconds} s (rc $rc, see $out/${config}_$task.log)"
    failures=$((failures + 1))
  fi
}

prove "mutant 106 queue miter, abc pdr" queue prove PASS
prove "mutant 106 sanity, miter against a visible fault" queue sanity FAIL
prove "mutant 16 second delta port never on an odd entry, abc pdr" emitter prove PASS
prove "mutant 16 sanity, lane 1 assumption removed" emitter sanity FAIL
prove "mutant 16 cover, second port and odd last pair reached" emitter cover PASS

prove "mutant 23 input, boundaries as written, k-induction" emitter probe_input PASS
prove "mutant 23 order, boundaries taken once and in order, k-induction" emitter probe_order PASS
prove "mutant 23 engine, probe bit 1 never read, k-induction" emitter probe_engine PASS
prove "mutant 23 cover, probe bit 1, a node and a leaf fired under bit 4 reached" emitter probe_cover PASS

# side by side simulation
begin=$(date +%s)
simulation=$out/side_by_side
if ! verilator --binary --timing --assert -Wno-fatal -j "$threads" --top-module emitter_side_by_side \
    --Mdir "$simulation" -o side_by_side \
    "$out/src/kdt_pkg.sv" "$emitter" "$out/src/kdt_emitter_16.sv" "$out/src/kdt_emitter_23.sv" \
    "$out/src/kdt_emitter_bad.sv" "$here/emitter_side_by_side.sv" > "$out/side_by_side_build.log" 2>&1; then
  echo "RESULT side by side simulation: build failed, see $out/side_by_side_build.log"
  failures=$((failures + 1))
else
  "$simulation/side_by_side" +tiles=$tiles +verilator+seed+$seed > "$out/side_by_side.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - begin ))
  summary=$(grep '^SIDE_BY_SIDE' "$out/side_by_side.log")
  read -r _ _ count _ probe _ mutant16 _ mutant23 _ fault <<< "$summary"
  if [[ $rc != 0 || -z "$summary" ]]; then
    echo "RESULT side by side simulation: failed (rc $rc), see $out/side_by_side.log"
    failures=$((failures + 1))
  else
    echo "RESULT side by side simulation: $count tiles, probe bit 1 set in $probe cycles, ${seconds} s with build"
    if [[ $mutant16 == 0 && $mutant23 == 0 ]]; then
      echo "RESULT mutants 16 and 23 simulated: 0 mismatching cycles"
    else
      echo "RESULT mutants 16 and 23 simulated: $mutant16 and $mutant23 mismatching cycles"
      failures=$((failures + 1))
    fi
    if [[ $fault != 0 ]]; then
      echo "RESULT simulation sanity, visible fault: $fault mismatching cycles, FAIL as expected"
    else
      echo "RESULT simulation sanity, visible fault: 0 mismatching cycles, expected some"
      failures=$((failures + 1))
    fi
  fi
fi

if [[ $failures == 0 ]]; then
  echo "MUTANT PROOFS PASS: 106, 16 and 23 proved at module level"
  exit 0
fi
echo "MUTANT PROOFS FAIL: $failures unexpected results"
exit 1
