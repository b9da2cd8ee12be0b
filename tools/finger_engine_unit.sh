#!/bin/sh
# Finger engine unit test under Verilator and Poppy
cd "$(dirname "$0")/.."
SIM_COMMAND="poppy sim --threads 2 --build-threads 2 --seed 1" exec tests/unit/finger_engine/run.sh "$@"
