#!/bin/bash
# Views check input: the fast timing model replaced by the slow one, as a
# session with both corners loaded writes it
set -euo pipefail

source_views=${1:?the views folder to copy from}
case_views=${2:?the folder of the case}

rm -rf "$case_views"
mkdir -p "$case_views/work"
for file in "$source_views"/mecc* "$source_views"/work/mecc_model.sdc; do
  ln -s "$(readlink -f "$file")" "$case_views/${file#"$source_views"/}"
done
rm "$case_views/mecc_fast.lib"
sed 's/^library (mecc_slow)/library (mecc_fast)/' "$source_views/mecc_slow.lib" > "$case_views/mecc_fast.lib"
grep -q '^library (mecc_fast)' "$case_views/mecc_fast.lib"
