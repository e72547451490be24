#!/usr/bin/env bash
# usage: rtl_copy.sh SOURCE COPY [depth N] [patch FILE]...
# Copies the rtl folder SOURCE to COPY/rtl, changes it, and fails if the copy differs from
# SOURCE anywhere else than in the WAIT_DEPTH line or the files that the patches name.
set -eu

source_dir="$(realpath "$1")"
copy="$2"
shift 2

rm -rf "$copy/rtl"
mkdir -p "$copy"
cp -r "$source_dir" "$copy/rtl"

depth_line='^ *localparam int WAIT_DEPTH = [0-9][0-9]*;$'
patched=()

while [ "$#" -gt 0 ]; do
  case "$1" in
    depth)
      sed -i -E "s/^( *localparam int WAIT_DEPTH = )[0-9]+;/\1$2;/" "$copy/rtl/common/zsc_pkg.sv"
      if ! grep -Eq "^ *localparam int WAIT_DEPTH = $2;$" "$copy/rtl/common/zsc_pkg.sv"; then
        echo "rtl_copy: no WAIT_DEPTH line in $copy/rtl/common/zsc_pkg.sv" >&2
        exit 1
      fi
      ;;
    patch)
      patch_file="$(realpath "$2")"
      (cd "$copy" && patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet < "$patch_file")
      while read -r name; do
        patched+=(-x "$(basename "$name")")
      done < <(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$patch_file")
      ;;
    *)
      echo "rtl_copy: unknown change $1" >&2
      exit 1
      ;;
  esac
  shift 2
done

# nothing else changed
if ! diff -rq -I "$depth_line" "${patched[@]}" "$source_dir" "$copy/rtl"; then
  echo "rtl_copy: $copy/rtl differs from $source_dir beyond the changes asked for" >&2
  exit 1
fi
