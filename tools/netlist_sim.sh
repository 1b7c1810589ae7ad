#!/usr/bin/env bash
set -euo pipefail
dir=$1
top=$2
cd "$dir"

# Specify blocks are off, so every cell switches in zero time.
exec "${SIM:-poppy}" sim -f files.f --top "$top" -nospecify --threads "${SIM_THREADS:-4}" > sim.log 2>&1
