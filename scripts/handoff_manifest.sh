#!/bin/sh
# Manifest of a hand-off folder: handoff_manifest.sh HANDOFF_DIR LEVEL RUN_DIR [VIEW_DIR]
out=$1
level=$2
run=$3
view=$4

commit=$(git rev-parse HEAD) || exit 1
if ! git diff --quiet HEAD -- Makefile flow scripts constraints; then
  commit="$commit, with uncommitted changes to the flow"
fi

{
  echo "Hand-off views of $level from $run/final.odb"
  echo
  echo "Flow commit: $commit"
  echo "Database: $run/final.odb, sha256 $(sha256sum < "$run/final.odb" | cut -c1-64)"
  test -n "$view" && echo "Lane views read: $view"
  echo
  printf '%-24s %11s  %-64s  %s\n' file bytes sha256 source
  for path in "$out"/*; do
    file=${path##*/}
    case $file in
      manifest.txt|logs) continue ;;
      *.gds) source="$run/final.gds (stream of $run/final.def)" ;;
      harq_lane.lef|harq_lane_??.lib) source="$run/view/$file (view of $run/final.odb)" ;;
      *.spef) source="$run/final.odb, OpenRCX" ;;
      *_func.sdc|*_shift.sdc) source="constraints/$file on $run/final.odb, extracted" ;;
      *.lib) source="$run/final.odb, extracted" ;;
      *) source="$run/final.odb" ;;
    esac
    printf '%-24s %11s  %-64s  %s\n' "$file" "$(wc -c < "$path")" "$(sha256sum < "$path" | cut -c1-64)" "$source"
  done
} > "$out/manifest.txt"
