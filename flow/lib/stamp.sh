#!/bin/sh
# Writes a stamp holding the content hash of a stage's inputs, and leaves the
# stamp's date alone when the hash is unchanged, so that make reruns a stage
# only when what it reads has changed.
# usage: stamp.sh STAMP "SETUP SECTIONS" FILE...
set -e
stamp=$1
sections=$2
shift 2
setup=flow/barwing_xtp12/setup.tcl
mkdir -p "$(dirname "$stamp")"
files=$(sha256sum "$@")
settings=$(awk -v wanted=" $sections " '
  /^# [a-z]+$/ { section = $2; next }
  section == "" || index(wanted, " " section " ") { print }
' "$setup")
printf '%s\n%s\n' "$files" "$settings" | sha256sum > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
