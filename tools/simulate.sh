#!/usr/bin/env bash
set -euo pipefail

cache=$1
file_list=$2
top=$3
shift 3

mkdir -p "$cache"
threads=${SIM_THREADS:-4}
exec poppy sim --threads "$threads" --build-threads "$threads" --timescale 1ns/100fs --cache "$cache" -f "$file_list" --top "$top" "$@"
