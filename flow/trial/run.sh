#!/bin/sh
set -e
export TRIAL_ARRANGEMENT=${1:-turned}
export BUILD_DIR=build/trial/$TRIAL_ARRANGEMENT
export NUM_THREADS=4
export SDC_FILE=flow/trial/r13_trial.sdc
export TMPDIR=/tmp
mkdir -p $BUILD_DIR

yosys -q -c flow/trial/synth.tcl -l $BUILD_DIR/synth.log >/dev/null
openroad -exit -threads $NUM_THREADS flow/trial/floorplan.tcl > $BUILD_DIR/floorplan.log 2>&1
# Turned macros need a grid of their own, which the block's script lacks.
if [ $TRIAL_ARRANGEMENT = turned ]; then
  openroad -exit -threads $NUM_THREADS flow/trial/pdn_turned.tcl > $BUILD_DIR/pdn.log 2>&1
else
  openroad -exit -threads $NUM_THREADS flow/pdn.tcl > $BUILD_DIR/pdn.log 2>&1
fi

# The trial has no scan, so the scan stages pass the database on.
mkdir -p $BUILD_DIR/scan_replace $BUILD_DIR/scan_stitch
cp $BUILD_DIR/pdn/vps.odb $BUILD_DIR/scan_replace/vps.odb
openroad -exit -threads $NUM_THREADS flow/place.tcl > $BUILD_DIR/place.log 2>&1
cp $BUILD_DIR/place/vps.odb $BUILD_DIR/scan_stitch/vps.odb

openroad -exit -threads $NUM_THREADS flow/cts.tcl > $BUILD_DIR/cts.log 2>&1
openroad -exit -threads $NUM_THREADS flow/groute.tcl > $BUILD_DIR/groute.log 2>&1
openroad -exit -threads $NUM_THREADS flow/route.tcl > $BUILD_DIR/route.log 2>&1
openroad -exit -threads $NUM_THREADS flow/finish.tcl > $BUILD_DIR/finish.log 2>&1
$PYTHON_EXE flow/trial/drc.py $BUILD_DIR/final r13_trial > $BUILD_DIR/drc.log 2>&1
