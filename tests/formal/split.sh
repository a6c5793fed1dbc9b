#!/usr/bin/env bash
# Induction step of the guard proof, one assertion at a time
set -uo pipefail
cd "$(dirname "$0")"

input=${1:-proof}
case "$input" in
  proof|intake_mutant) ;;
  *) echo "split: unknown input $input (proof or intake_mutant)"; exit 1 ;;
esac

for tool in yosys yices-smt2 python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "split: missing tool $tool"
    exit 1
  fi
done

work=../../build/formal_split/$input
rm -rf "$work"
mkdir -p "$work/src"

# Copy the sources of the proof task
rtl="pcse_pkg.sv pcse_top.sv pcse_intake.sv pcse_locq.sv pcse_dispatch.sv pcse_egress.sv pcse_skid.sv
     pcse_stage.sv pcse_clkmux.sv pcse_icg.sv pcse_reset_sync.sv pcse_sram_64x256.sv"
for file in $rtl; do
  cp "../../rtl/$file" "$work/src/"
done
cp cells.sv engine_shell.sv invariants.sv guards.sv "$work/src/"

# Swap in the intake mutant of run.sh
if [ "$input" = intake_mutant ]; then
  sed "s/sequence_taken <= sequence_valid\[next_sequence\];/sequence_taken <= sequence_valid[next_sequence - 1'b1];/" \
    ../../rtl/pcse_intake.sv > "$work/src/pcse_intake.sv"
  if cmp -s ../../rtl/pcse_intake.sv "$work/src/pcse_intake.sv"; then
    echo "split: mutant of pcse_intake.sv not made, the pattern no longer matches"
    exit 1
  fi
fi

# Read and prepare as the proof task of guards.sby does
read_command="read_slang --unroll-limit=200000 -D SYNTHESIS -D INVARIANTS $(echo $rtl) cells.sv engine_shell.sv invariants.sv guards.sv --top pcse_formal"
cut_command="cutpoint w:u_top.beat_valid w:u_top.beat_final w:u_top.enable_mask"
if ! grep -qxF "inv: $read_command" guards.sby || ! grep -qxF "$cut_command" guards.sby; then
  echo "split: the read or cutpoint command differs from the proof task in guards.sby"
  exit 1
fi

# Then run the three model steps of sby, which hands each one RTLIL from the last
mkdir -p "$work/model"
cat > "$work/model/design.ys" <<EOF
$read_command
prep -top pcse_formal
$cut_command
memory_map
opt_clean
hierarchy -smtcheck
rename -witness
write_jny -no-connections ../model/design.json
write_rtlil ../model/design.il
EOF

cat > "$work/model/design_prep.ys" <<EOF
read_rtlil design.il
scc -select; simplemap; select -clear
memory_nordff
async2sync
chformal -assume -early
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
check
setundef -undriven -anyseq
opt -fast
rename -witness
opt_clean
write_rtlil design_prep.il
EOF

cat > "$work/model/design_smt2.ys" <<EOF
read_rtlil design_prep.il
hierarchy -smtcheck
delete */t:\$print
formalff -assume
dffunmap
stat
write_smt2 -wires design_smt2.smt2
EOF

echo "split: writing the model of $input"
if ! (cd "$work/src" && yosys -ql ../model/design.log ../model/design.ys) \
   || ! (cd "$work/model" && yosys -ql design_prep.log design_prep.ys && yosys -ql design_smt2.log design_smt2.ys); then
  echo "split: yosys failed, see the logs in $work/model"
  exit 1
fi

# Check every assertion, six solvers at most
python3 split.py "$work/model/design_smt2.smt2" --plan split.plan --table "$work/results.txt" \
  --cpus "${SPLIT_CPUS:-9-14}" --limit "${SPLIT_LIMIT:-600}" ${SPLIT_ONLY:+--only "$SPLIT_ONLY"}
