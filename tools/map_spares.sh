#!/bin/sh
# map_spares.sh GATESYN TOP MODULE.v LIBERTY MAPPED.v
exec "$1" --top "$2" --lib "$4" --goal area --threads 1 -o "$5" "$3"
