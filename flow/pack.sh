#!/bin/sh
# ---------------------------------------------------------------------------
# pack.sh : bitstream from a routed configuration
# ---------------------------------------------------------------------------
set -eu

config=$1
ecppack --compress "$config" "${config%.config}.bit"
