#!/usr/bin/env bash
# kit.sh SOURCE TARGET
# Copies the installed ASAP7 platform to TARGET without the withdrawn
# fakeram_256x64 macro. The flow reads only this copy (PLATFORM_DIR).
set -euo pipefail

source_dir=$1
target_dir=$2
withdrawn=fakeram_256x64
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
python=${PYTHON_EXE:-python3}

rm -rf "$target_dir" "$target_dir.partial"
mkdir -p "$(dirname "$target_dir")"
cp -r "$source_dir" "$target_dir.partial"
chmod -R u+w "$target_dir.partial"
cd "$target_dir.partial"

# views named after the macro
find . -name "*$withdrawn*" -print -delete | sed 's|^|kit: removed |'

# settings that list it, one entry a line
for file in $(grep -rlI -w "$withdrawn" --include='*.cfg' --include='*.json' --include='*.mk' \
    --include='*.tcl' --include='*.yaml' --include='*.txt' . || true); do
  sed -i "/\b$withdrawn\b/d" "$file"
  echo "kit: dropped the $withdrawn lines of $file"
done

# layouts that hold it as a cell
for file in $(find . -name '*.gds' -o -name '*.gds.gz' -o -name '*.oas'); do
  if ! "$python" "$root/scripts/check_withdrawn.py" --quiet "$file"; then
    "$python" "$here/drop_cell.py" "$file" "$withdrawn"
    echo "kit: deleted cell $withdrawn from $file"
  fi
done

# Nothing may name it any more. A bundled LEF, Liberty or model that still
# does needs its own edit here.
left=$( { grep -rlaw "$withdrawn" . || true; \
          find . -name '*.gz' ! -name '*.gds.gz' -print0 | xargs -0 -r zgrep -law "$withdrawn" || true; } )
if [ -n "$left" ]; then
  echo "kit: $withdrawn is still named in:" >&2
  echo "$left" >&2
  exit 1
fi
verilog=$(find . -name '*.v' -o -name '*.sv' | sort)
layouts=$(find . -name '*.gds' -o -name '*.gds.gz' -o -name '*.oas' | sort)
"$python" "$root/scripts/check_withdrawn.py" --quiet $verilog $layouts
echo "kit: no netlist or layout of the copy holds $withdrawn"

cd - > /dev/null
mv "$target_dir.partial" "$target_dir"
echo "kit: $target_dir is ready"
