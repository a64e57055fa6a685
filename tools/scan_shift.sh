#!/bin/bash
# Scan shift bench of scripts/scan_shift.py, run in its folder ($1): four
# states from X, zero delay with the cell models' timing checks off.
cd "$1" || exit 1
poppy sim -nospecify --timescale 1ns/10ps --threads 4 --build-threads 4 --seed 1 \
    -f files.f --top scan_shift_tb > sim.log 2>&1
