#!/bin/bash
# Source-window models
set -e
cd "$(dirname "$0")/.."
exec python3 model/run_models.py --out build/model "$@"
