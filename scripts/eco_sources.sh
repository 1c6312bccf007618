#!/bin/sh
# Copy of the frozen design's sources with ECO patches applied in order:
# eco_sources.sh FOLDER PATCH...
set -e
folder=$1
shift
rm -rf "$folder/src"
mkdir -p "$folder/src"
cp -r --parents design.json rtl tb model "$folder/src"
for patch in "$@"; do
  if ! patch -p1 -d "$folder/src" --batch --forward --no-backup-if-mismatch -i "$PWD/$patch" > "$folder/patch.log" 2>&1; then
    cat "$folder/patch.log"
    echo "eco sources: $patch does not apply"
    exit 1
  fi
  if grep -qE 'FAILED|rejects|fuzz' "$folder/patch.log"; then
    cat "$folder/patch.log"
    echo "eco sources: $patch applies only in part or with fuzz"
    exit 1
  fi
  echo "eco sources: $patch applied"
done
python3 scripts/eco_design.py "$folder/src" "$folder/design.json"
