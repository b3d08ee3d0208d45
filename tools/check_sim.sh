#!/bin/bash
# Four-state simulation of one bench

# Arguments: the bench's top module, a file list, then plusargs
top=$1
file_list=$2
shift 2

# Leave out the cells' specify blocks, since the checks are zero-delay
exec poppy sim --top "$top" -f "$file_list" -nospecify --seed 1 "$@"
