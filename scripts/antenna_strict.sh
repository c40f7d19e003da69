#!/bin/bash
# Runs the stricter copy of the kit's antenna deck on one GDS and judges its report.
#   scripts/antenna_strict.sh GDS TOPCELL FOLDER [REPORT_OPTIONS...]
set -uo pipefail

gds=$1
topcell=$2
folder=$3
shift 3
threads=${THREADS:-4}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$folder/antenna_strict.drc
report=$folder/antenna.lyrdb
log=$folder/deck.log

fail() {
    echo "FAIL  $*"
    echo "antenna strict: FAIL, $*"
    exit 1
}

mkdir -p "$folder"
rm -f "$deck" "$report" "$log"
[ -s "$gds" ] || fail "no GDS at $gds"

# stricter deck
# The kit's deck counts a diode wherever the finished net joins it. The copy
# counts one on a layer only once the net, as etched up to that layer,
# reaches it, and it never applies the relaxed limit for protected gates.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck" || fail "the deck could not be written from $decks/antenna.drc"
for changed in "put('has_diode', 0)" \
    '{ "d" => diode, var => eval(layer.to_s) }' \
    "area(d) > 0.16 ? 0 : area(#{var}) / area" \
    "script_dir = '$decks'"; do
    [ "$(grep -cF -- "$changed" "$deck")" = 1 ] || fail "the kit's deck no longer takes the change to: $changed"
done

# deck run
echo "antenna strict: $deck on $gds ($topcell), $threads threads"
start=$(date +%s)
timeout 7200 klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd topcell="$topcell" \
    -rd report="$(realpath "$folder")/antenna.lyrdb" -rd threads="$threads" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
echo "antenna strict: the deck ran $seconds s, exit $status"
[ $status -ne 124 ] || fail "the deck timed out after 7200 s, see $log"
if [ $status -ne 0 ] || grep -Eq '^ERROR|RuntimeError' "$log"; then
    grep -E 'ERROR|Error' "$log" | head -n 5
    fail "the deck stopped with exit $status, see $log"
fi
[ -s "$report" ] || fail "the deck wrote no report, see $log"

# report
python3 "$(dirname "$0")/antenna_report.py" --report "$report" "$@"
