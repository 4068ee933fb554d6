#!/bin/sh
# Lane views for hand-off: handoff_view.sh VIEW_DIR LANE_DATABASE [TOP_RUN_DIR]
view=$1
database=$2
top=$3
stamp=$view/view.stamp

fail() {
  echo "FAIL: $*"
  exit 1
}

# Written from this database by the flow of this checkout
test -f "$stamp" || fail "no $stamp"
grep -q "^[0-9a-f]\{64\}  $database\$" "$stamp" || fail "$stamp names no $database"
grep '^[0-9a-f]\{64\}  ' "$stamp" | sha256sum --check --quiet --strict || fail "an input of $stamp has changed since the views were written"
settings=$(mktemp)
grep -v '^[0-9a-f]\{64\}  ' "$stamp" > "$settings"
tclsh flow/settings.tcl harq_lane design view | cmp -s - "$settings"
same=$?
rm -f "$settings"
test $same -eq 0 || fail "the settings in $stamp differ from this checkout's"

# Every view written after its stamp, as make wants it
for file in harq_lane.lef harq_lane_SS.lib harq_lane_TT.lib harq_lane_FF.lib; do
  test -f "$view/$file" || fail "no $view/$file"
  test "$view/$file" -nt "$stamp" || fail "$view/$file is older than $stamp"
done

# The views that the top was built on, by the hashes in its stamps
if test -n "$top"; then
  for entry in 2_scan:harq_lane.lef 7_cts:harq_lane_SS.lib 7_cts:harq_lane_FF.lib; do
    file=$view/${entry#*:}
    recorded=$(sed -n "s|^\([0-9a-f]\{64\}\)  $file\$|\1|p" "$top/${entry%%:*}.stamp")
    test -n "$recorded" || fail "$top/${entry%%:*}.stamp names no $file"
    test "$(sha256sum < "$file" | cut -c1-64)" = "$recorded" || fail "$file is not the view that $top was built on (${entry%%:*}.stamp)"
  done
fi
echo "handoff: views in $view match $stamp"
