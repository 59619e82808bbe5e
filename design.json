{
  "top": "flounder_l1d",
  "files": ["rtl/l1d_pkg.sv",
            "rtl/l1d_clock_gate.sv", "rtl/l1d_reset_reg.sv", "rtl/l1d_axi_clock.sv",
            "rtl/l1d_axi_regs.sv", "rtl/l1d_axi_xfer.sv",
            "rtl/l1d_secded_enc.sv", "rtl/l1d_secded_syn.sv", "rtl/l1d_secded_fix.sv",
            "rtl/l1d_sram_256x128.sv", "rtl/l1d_sram_64x256.sv", "rtl/l1d_sram_256x32.sv", "rtl/l1d_regfile_64x64.sv",
            "rtl/l1d_lru.sv", "rtl/l1d_directory.sv", "rtl/l1d_request.sv", "rtl/l1d_load_pipe.sv",
            "rtl/l1d_resp_queue.sv", "rtl/l1d_store_buffer.sv", "rtl/l1d_issue.sv", "rtl/l1d_store_pipe.sv",
            "rtl/l1d_undo_log.sv", "rtl/l1d_backup_regs.sv", "rtl/l1d_checkpoint.sv", "rtl/l1d_retry_seq.sv",
            "rtl/l1d_l2_if.sv", "rtl/l1d_errors.sv", "rtl/flounder_l1d.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {"top": "flounder_l1d_tb",
            "files": ["tb/l1d_tb_pkg.sv", "tb/l1d_core_driver.sv", "tb/l1d_l2_model.sv", "tb/l1d_axi_driver.sv",
                      "tb/l1d_ref_model.sv", "tb/flounder_l1d_tb.sv"],
            "inc": [], "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=stores", "+test=recovery", "+test=rollback", "+test=misses",
                         "+test=xi", "+test=errors", "+test=resets", "+test=axi",
                         "+test=random +seed=1", "+test=random +seed=2"]},
  "spec": "doc/specification.rst",
  "model": "tb/l1d_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram7_256x32", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_load_gbps", "claimed": 14.4},
  "lineage": {"kind": "own", "documents": ["IBM 3081 Processor Unit: Design Considerations and Design Process"]}
}
