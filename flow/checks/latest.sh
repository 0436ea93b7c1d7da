#!/bin/sh
# usage: flow/checks/latest.sh DIR STAGE...
dir=$1
shift
latest=""
for stage in "$@"; do
  [ -f "$dir/$stage.odb" ] || break
  if [ -n "$latest" ] && [ "$dir/$stage.odb" -ot "$dir/$latest.odb" ]; then
    echo "note: $dir/$stage.odb is older than $latest.odb and is left out" >&2
    break
  fi
  latest=$stage
done
[ -n "$latest" ] || exit 1
echo "$latest"
