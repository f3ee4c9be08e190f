{
    "top"         : "kindia_rtx",
    "files"       : ["rtl/rtx_clock_gate.v","rtl/rtx_desc_steer.v","rtl/rtx_fb_steer.v","rtl/rtx_path_table_intake.v","rtl/rtx_reset_sync.v","rtl/rtx_ring_frame.v","rtl/rtx_slice_decode.v","rtl/rtx_slice_fifo.v","rtl/rtx_slice_replay.v","rtl/rtx_slice_scan.v","rtl/rtx_slice_select.v","rtl/rtx_slice_status.v","rtl/rtx_sram_256x128.v","rtl/rtx_sram_256x64.v","rtl/rtx_sram_64x28.v","rtl/rtx_sync.v","rtl/rtx_top_queue.v","rtl/rtx_tx_merge.v","rtl/rtx_path_table.v","rtl/rtx_ring_config_link.v","rtl/rtx_ring_status_link.v","rtl/rtx_slice_count.v","rtl/rtx_slice_ops.v","rtl/rtx_slice_psn_table.v","rtl/rtx_slice_replay_queue.v","rtl/rtx_slice_retire.v","rtl/rtx_slice_window.v","rtl/rtx_slice_core.v","rtl/rtx_slice_ring.v","rtl/rtx_top_ring.v","rtl/rtx_slice.v","rtl/kindia_rtx.v"],
    "inc"         : [],
    "clocks"      : [{
        "port"      : "core_clk",
        "period_ns" : 1.25,
        "target_ns" : 1.25
    },{
        "port"      : "ring_clk",
        "period_ns" : 10,
        "target_ns" : 10
    }],
    "reset"       : {
        "port"   : "core_rst_n",
        "active" : "low",
        "sync"   : false
    },
    "more_resets" : [{
        "port"   : "ring_rst_n",
        "active" : "low",
        "sync"   : false
    }],
    "bench"       : {
        "top"      : "kindia_rtx_tb",
        "files"    : ["tb/kindia_rtx_tb.sv"],
        "inc"      : ["tb"],
        "data"     : ["tests/cases/model.hex"],
        "seconds"  : 40,
        "plusargs" : ["+test=workload","+test=latency","+test=resets","+test=window","+test=replay","+test=incast","+test=hotrow","+test=ring","+test=random","+test=idle","+test=model","+test=timeout"]
    },
    "spec"        : "doc/specification.rst",
    "model"       : "model/rtx_model.py",
    "macros"      : ["fakeram_256x128","fakeram_256x64","fakeram7_64x28","rtx_slice"],
    "platform"    : "asap7",
    "flow"        : {
        "config" : "flow/kindia_rtx/settings.tcl",
        "sdc"    : ["constraints/kindia_rtx.func.sdc"]
    },
    "goal"        : {
        "figure"  : "bench_tx_mpps",
        "claimed" : null
    },
    "lineage"     : {
        "kind"      : "own",
        "documents" : []
    }
}
