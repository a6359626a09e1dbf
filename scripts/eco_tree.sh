#!/usr/bin/env bash
# usage: scripts/eco_tree.sh TREE [PATCH...]
# copies the sources into TREE and applies the patches in the order given
set -euo pipefail

fail() {
  echo "eco tree: $*" >&2
  exit 1
}

[[ $# -ge 1 ]] || fail "usage: scripts/eco_tree.sh TREE [PATCH...]"
tree=$1
shift
folders=(rtl tb model tests)

# a patch may touch only the copied folders
for patch in "$@"; do
  [[ -s $patch ]] || fail "$patch is empty or missing"
  while read -r path; do
    path=${path#*/}
    case $path in
      rtl/*|tb/*|model/*|tests/*) ;;
      *) fail "$patch touches $path, outside ${folders[*]}" ;;
    esac
  done < <(awk '/^(---|\+\+\+) / && $2 != "/dev/null" { print $2 }' "$patch")
done

rm -rf "$tree.new"
mkdir -p "$tree.new"
for folder in "${folders[@]}"; do
  tar -cf - --exclude=__pycache__ --exclude='*.pyc' "$folder" | tar -xf - -C "$tree.new"
done

for patch in "$@"; do
  echo "applying $patch"
  patch -p1 -d "$tree.new" --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < "$patch" \
    || fail "$patch does not apply"
done

rm -rf "$tree"
mv "$tree.new" "$tree"
echo "eco tree: ${#folders[@]} folders copied, $# patches applied"
