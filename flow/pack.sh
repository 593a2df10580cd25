#!/usr/bin/env bash
# Bitstream: flow/pack.sh <nextpnr config> <bitstream>
set -euo pipefail

ecppack --compress --input "$1" --bit "$2"
