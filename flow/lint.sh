#!/bin/sh
# ---------------------------------------------------------------------------
# lint.sh : Verilator lint of the synthesis view
# ---------------------------------------------------------------------------
set -eu

for grade in 8 7; do
    verilator --lint-only -Wall -Wno-style -DSYNTHESIS \
        -Irtl/include -Irtl/core -Irtl/ctrl \
        --top-module prach_top -GGRADE=$grade \
        $(grep -v '^#' rtl/sources.f) flow/lint_cells.v
done
echo "lint clean at grades 8 and 7"
