#!/bin/bash
# usage: tools/mutant_equiv.sh OUT_DIR PATCH TOP "RESETS" "CLOCKS" SOURCE...
# Proves the sources with one mutation, given as a patch from the project root, equal to the originals
# from a reset of every named reset on.
set -euo pipefail

out=$1
patch_file=$2
top=$3
resets=$4
clocks=$5
shift 5

SYNTH=${SYNTH:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
LIB_DIR=${LIB_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM}
BUDGET_S=${BUDGET_S:-600}
libs=(SIMPLE_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz AO_RVT_SS_nldm_211120.lib.gz
      OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib)

rm -rf "$out"
mkdir -p "$out/in" "$out/original" "$out/mutant"
for source in "$@"; do
  mkdir -p "$out/original/$(dirname "$source")" "$out/mutant/$(dirname "$source")"
  cp "$source" "$out/original/$source"
  cp "$source" "$out/mutant/$source"
done
patch --quiet --no-backup-if-mismatch -d "$out/mutant" -p0 < "$patch_file"

# GOLDEN AND CANDIDATE
# The checker takes the golden as word-level cells and the candidate as a netlist, so the mutant is synthesized.
lib_options=()
lib_list=""
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$LIB_DIR/asap7sc7p5t_$lib")
  lib_list="$lib_list'$LIB_DIR/asap7sc7p5t_$lib', "
done
(cd "$out/original" && "$SYNTH" ref --top "$top" "${lib_options[@]}" -o ../in/golden.v "$@") > "$out/ref.log" 2>&1
(cd "$out/mutant" && "$SYNTH" --top "$top" "${lib_options[@]}" --threads 2 --same-polarity -o ../in/mutant.v "$@") > "$out/synth.log" 2>&1

reset_map=$(printf '%s: 1, ' $resets)
clock_list=$(printf '%s, ' $clocks)
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${lib_list%, }|" -e "s|@RESETS@|${reset_map%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@BUDGET@|$BUDGET_S|" "$(dirname "$0")/eqcheck/mutant.yaml.in" > "$out/job.yaml"

# The checker refuses linked paths, so it runs in the real folder. Only exit 0 is a proof.
cd "$(cd "$out" && pwd -P)"
status=0
"$EQCHECK" --config job.yaml > run.log 2>&1 || status=$?
grep -m 1 'Verdict:' run.log | sed 's/^.*\] //'
exit $status
