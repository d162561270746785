#!/bin/sh
# Equivalence of one level
set -u

expect=$1
top=$2
netlist=$3
stages=$4
file_list=$5
work=$6
here=$(pwd -P)
template=$here/tools/equiv/$top.yaml
synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}

fail() {
    echo "equiv: $top FAIL $*"
    exit 1
}

case $expect in
    prove|refute) ;;
    *) fail "expected prove or refute, not $expect" ;;
esac
for input in "$netlist" "$file_list" "$template" "$stages/hints.lec"; do
    [ -f "$input" ] || fail "$input is missing"
done
[ -n "${EQUIV_LIBS:-}" ] || fail "EQUIV_LIBS is empty"

# start from an empty folder
# The checker refuses inputs in its own folder and paths through links, so
# the inputs are copied into in/ below the real folder it runs in.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/findings.txt"
mkdir -p "$work/in"
cp "$netlist" "$work/in/synth.v"
cp -r "$stages" "$work/in/stages"

# write the reference from the RTL
sources=$(sed -e 's/#.*//' -e 's://.*::' "$file_list" | awk 'NF { print $1 }')
lib_options=""
for lib in $EQUIV_LIBS; do lib_options="$lib_options --lib $lib"; done
box_options=""
for box in ${EQUIV_BLACKBOX:-}; do box_options="$box_options --blackbox $box"; done
echo "equiv: $top reference from $(echo "$sources" | wc -l) files of $file_list"
# shellcheck disable=SC2086
$synth ref --top "$top" $lib_options $box_options --threads "${THREADS:-4}" \
    -o "$work/in/ref.v" --findings "$work/findings.txt" $sources > "$work/ref.log" 2>&1 ||
    { tail -20 "$work/ref.log"; fail "no reference"; }
grep -q "^stop" "$work/findings.txt" && fail "the reference stopped, see $work/findings.txt"

# fill in the job
liberty=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$(readlink -f "$lib")"; done | sed 's/, $//')
sed -e "s#@LIBERTY@#$liberty#" -e "s#@THREADS@#${THREADS:-4}#" -e "s#@BUDGET@#${EQUIV_BUDGET_S:-1800}#" \
    "$template" > "$work/job.yaml"

# run the proof
echo "equiv: $top $netlist against the RTL in $work"
start=$(date +%s)
(cd "$work" && $equiv --config job.yaml) > "$work/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -h "Verdict:" "$work/run.log" | tail -1 | sed 's/.*Verdict: //')
[ -n "$verdict" ] || { tail -20 "$work/run.log"; verdict="none (exit $status)"; }
echo "equiv: $top verdict after $seconds s: $verdict"

# judge the exit code
# Only 0 is a proof and only 1 a difference; 2 (no answer) and above fail both ways.
if [ "$expect" = prove ]; then
    [ $status -eq 0 ] || fail "no proof (exit $status)"
    echo "equiv: $top PASS in $seconds s"
else
    [ $status -eq 1 ] || fail "the patched netlist was not refuted (exit $status)"
    grep -h "diagnosis: suspect" "$work/run.log" | sed 's/.*diagnosis: /equiv: /'
    echo "equiv: $top PASS, the patched netlist was refuted in $seconds s"
fi
