{
 "top": "bct_bank",
 "files": [
  "rtl/bct_bank.v",
  "rtl/bct_bank_config.v",
  "rtl/bct_bank_credits.v",
  "rtl/bct_bank_input.v",
  "rtl/bct_bank_mshr.v",
  "rtl/bct_bank_mshr_stage.v",
  "rtl/bct_bank_output.v",
  "rtl/bct_bank_plru.v",
  "rtl/bct_bank_tag_pipe.v",
  "rtl/bct_bank_waiter.v",
  "rtl/bct_bank_write_queue.v",
  "rtl/bct_tag_ram.v",
  "rtl/bct_waiter_ram.v",
  "rtl/bct_clock_gate.v"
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
   "rtl/bct_egress.v",
   "rtl/bct_egress_merge.v",
   "rtl/bct_egress_station.v",
   "rtl/bct_fifo_ram.v",
   "rtl/bct_ingress.v",
   "rtl/bct_ingress_queue.v",
   "rtl/bct_ingress_station.v",
   "rtl/bct_reset_sync.v",
   "rtl/bct_ring_if.v",
   "rtl/bct_ring_if_core.v",
   "rtl/bct_ring_if_ring.v",
   "rtl/bct_sync.v",
   "rtl/bct_top.v",
   "rtl/bct_volume_ram.v",
   "tb/bct_top_tb.sv"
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
   "+test=full,waiter_edges,write_queue_depth,victim_window",
   "+test=backpressure,queue_full,flush_reset:2",
   "+test=review2,flush_reset:3",
   "+test=reset_core,flush_reset:4",
   "+test=reset_ring,volume_disable,salt_change",
   "+test=reset_both,reset_release,ring_trip",
   "+test=ring,mshr_stall,lookups_count"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "tb/bct_top_tb.sv",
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