#!/bin/sh
# Stage log check

# Fail on timer warnings about names that match nothing, which leave a constraint unapplied.
log=$1
if grep -E '\[WARNING STA-[0-9]+\].*(not found|no match|matches nothing)' "$log"; then
  echo "$log: a constraint names an object that does not exist"
  exit 1
fi
