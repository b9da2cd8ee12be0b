#!/usr/bin/env bash
# Four-state simulation
# tools/four_state_sim.sh TOP SEED [-DNAME] [-GNAME=VALUE] [-f LIST] [FILE]... [+PLUSARG]...
set -u
top=$1
seed=$2
shift 2

# Pass parameters in the simulator's own form
arguments=()
for argument in "$@"; do
  case $argument in
    -G*) arguments+=(-G "${argument#-G}") ;;
    *) arguments+=("$argument") ;;
  esac
done

exec poppy sim --threads 1 --build-threads 2 --timescale 1ns/1ps --seed "$seed" --top "$top" "${arguments[@]}"
