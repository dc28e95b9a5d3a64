{
 "top": "bct_bank",
 "files": [
  "build/stall/src/rtl/bct_bank.v",
  "build/stall/src/rtl/bct_bank_config.v",
  "build/stall/src/rtl/bct_bank_credits.v",
  "build/stall/src/rtl/bct_bank_input.v",
  "build/stall/src/rtl/bct_bank_mshr.v",
  "build/stall/src/rtl/bct_bank_mshr_stage.v",
  "build/stall/src/rtl/bct_bank_output.v",
  "build/stall/src/rtl/bct_bank_plru.v",
  "build/stall/src/rtl/bct_bank_tag_pipe.v",
  "build/stall/src/rtl/bct_bank_waiter.v",
  "build/stall/src/rtl/bct_bank_write_queue.v",
  "build/stall/src/rtl/bct_tag_ram.v",
  "build/stall/src/rtl/bct_waiter_ram.v",
  "build/stall/src/rtl/bct_clock_gate.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "bct_top_tb",
  "files": [
   "build/stall/src/rtl/bct_egress.v",
   "build/stall/src/rtl/bct_egress_merge.v",
   "build/stall/src/rtl/bct_egress_station.v",
   "build/stall/src/rtl/bct_fifo_ram.v",
   "build/stall/src/rtl/bct_ingress.v",
   "build/stall/src/rtl/bct_ingress_queue.v",
   "build/stall/src/rtl/bct_ingress_station.v",
   "build/stall/src/rtl/bct_reset_sync.v",
   "build/stall/src/rtl/bct_ring_if.v",
   "build/stall/src/rtl/bct_ring_if_core.v",
   "build/stall/src/rtl/bct_ring_if_ring.v",
   "build/stall/src/rtl/bct_sync.v",
   "build/stall/src/rtl/bct_top.v",
   "build/stall/src/rtl/bct_volume_ram.v",
   "build/stall/src/tb/bct_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_bank0",
  "plusargs": [
   "+test=latency",
   "+test=workload",
   "+test=mixed +seed=1",
   "+test=mixed +seed=2",
   "+test=review,flush_reset:1",
   "+test=full,waiter_edges,write_queue_depth",
   "+test=backpressure,queue_full,flush_reset:2",
   "+test=review2,flush_reset:3",
   "+test=reset_core,flush_reset:4",
   "+test=reset_ring,volume_disable",
   "+test=reset_both,reset_release,ring_trip",
   "+test=ring,mshr_stall"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "build/stall/src/tb/bct_top_tb.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_64x28"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/bct_bank.func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
