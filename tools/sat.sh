#!/bin/bash
# usage: sat.sh PROBLEM.cnf PROOF
# exit 10 satisfiable, 20 unsatisfiable with the proof written, else no answer
eqcheck sat "$1" "$2" > /dev/null
