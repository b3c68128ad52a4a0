#!/bin/sh
# Spoils a boundary SDC: the lines of rx_data[5] go, and tx_valid[7] becomes
# tx_valid[8], which the block does not have.
set -e
good=$1
bad=$2
test -s "$good"
sed -e '/rx_data\\\[5\\\]/d' -e 's/tx_valid\\\[7\\\]/tx_valid\\[8\\]/' "$good" > "$bad"
test "$(grep -c 'rx_data\\\[5\\\]' "$bad")" = 0
test "$(grep -c 'tx_valid\\\[8\\\]' "$bad")" = 2
