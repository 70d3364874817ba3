#!/bin/sh
# Copies the release 1.1 sources that the reader mask changes, applies the
# patches of eco/ to the copy, and updates only the files whose content
# changed, so that the stages after it rerun on content alone.
# usage: eco/apply.sh BUILD
set -e
build=$1
fresh=$build/fresh
rm -rf "$fresh"
mkdir -p "$fresh/rtl" "$fresh/model" "$fresh/tests/cases" "$build/src"
cp rtl/*.sv "$fresh/rtl/"
cp model/xtp_model.py "$fresh/model/"
cp tests/cases/generate.py "$fresh/tests/cases/"
for change in eco/*.patch; do
  patch -s -p1 -d "$fresh" < "$change"
done
(cd "$fresh" && find . -type f) | while read -r file; do
  mkdir -p "$(dirname "$build/src/$file")"
  cmp -s "$fresh/$file" "$build/src/$file" || cp "$fresh/$file" "$build/src/$file"
done
rm -rf "$fresh"
