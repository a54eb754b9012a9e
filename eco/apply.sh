#!/usr/bin/env bash
# Lay the ECO's sources: a copy of rtl/ and tb/ with the ECO's patches applied.
# Files whose content is unchanged keep their dates, so the stages behind them
# rerun only on new content. rtl/ and tb/ themselves are never written.
set -euo pipefail
out="$1"
shift
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
cp -r rtl tb "$work"/
for patch in "$@"; do
  if ! patch -p1 -d "$work" --forward --batch --no-backup-if-mismatch -r - < "$patch" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log"
    echo "eco sources: $patch does not apply to rtl/ and tb/"
    exit 1
  fi
done
rm -f "$work/patch.log"
mkdir -p "$out"
rsync -rc --delete "$work"/ "$out"/
echo "eco sources: $out from rtl/ and tb/ with $*"
