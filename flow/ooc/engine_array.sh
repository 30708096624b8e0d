#!/bin/sh
# ----------------------------------------------------------------------------
# engine_array.sh  out-of-context run of the whole engine array
# ----------------------------------------------------------------------------
# usage: flow/ooc/engine_array.sh [seed] [heap|static]
exec sh flow/ooc/engine.sh array "${1:-1}" "${2:-static}"
