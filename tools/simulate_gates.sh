#!/usr/bin/env bash
set -euo pipefail

# Gate netlists run with the cell models' delays and timing checks off, so
# that every cell switches at the clock edge.
exec "$(dirname "$0")/simulate.sh" "$1" "$2" "$3" -nospecify "${@:4}"
