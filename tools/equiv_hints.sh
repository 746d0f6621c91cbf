#!/usr/bin/env bash
# Copies each synthesis stage into the hints folder with the declarations of the reference's boxes
# that it lacks. A stage that instantiates a box without declaring it makes the checker drop the
# ladder, and one that declares it twice is refused.
set -eu
stages=$1
boxes=$2
hints=$3

missing_boxes() {
  local defined
  defined=" $(sed -n 's/^module \([A-Za-z0-9_$]*\).*/\1/p' | tr '\n' ' ') "
  awk -v defined="$defined" '
    /^\(\*/ { attributes = attributes $0 "\n"; next }
    /^module / {
      name = $2
      sub(/\(.*/, "", name)
      keep = index(defined, " " name " ") == 0
      if (keep) printf "%s", attributes
      attributes = ""
    }
    keep { print }
  ' "$boxes"
}

rm -rf "$hints"
mkdir -p "$hints"
for file in "$stages"/*; do
  name=${file##*/}
  case $file in
    *.v) { cat "$file"; missing_boxes < "$file"; } > "$hints/$name" ;;
    *.v.gz) { zcat "$file"; zcat "$file" | missing_boxes; } | gzip > "$hints/$name" ;;
    *) cp -r "$file" "$hints/" ;;
  esac
done
