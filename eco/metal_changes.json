{
  "groups": {
    "resp": {
      "clock": "clk",
      "unit": "u_axi_read",
      "gates": [
        {"name": "resp_beat_upper_inverted", "function": "inverter",
         "inputs": {"A": "_30399_/Y"}},
        {"name": "resp_upper_or_beat", "function": "oai21",
         "inputs": {"A1": "gate:resp_beat_upper_inverted", "B": "_30330_/Y"},
         "loads": ["_30453_/B2", "_30455_/A3"]},
        {"name": "resp_lower_kept", "function": "nand2",
         "inputs": {"A": "u_axi_read.error_resp[1]$_SDFFE_PP0P_/QN", "B": "_30399_/Y"}},
        {"name": "resp_lower_masked", "function": "ao22",
         "inputs": {"A1": "_30452_/Y", "A2": "gate:resp_lower_kept"},
         "loads": ["_30453_/A1"]}
      ]
    },
    "seen": {
      "clock": "pclk",
      "unit": "u_apb_regs",
      "gates": [
        {"name": "seen_clear", "function": "ao32",
         "inputs": {"A1": "input41/Y", "A2": "rebuffer3808/Y", "A3": "_29845_/Y"}},
        {"name": "seen_hold", "function": "oai21",
         "inputs": {"A1": "flop:QN", "A2": "gate:seen_clear", "B": "u_apb_regs.status_copy[145]$_SDFF_PP0_/QN"}},
        {"name": "seen_hold_inverted", "function": "inverter",
         "inputs": {"A": "gate:seen_hold"}},
        {"name": "seen_next", "function": "nor2",
         "inputs": {"A": "rebuffer629/Y", "B": "gate:seen_hold_inverted"}},
        {"name": "seen_read", "function": "nand2",
         "inputs": {"A": "flop:QN", "B": "u_apb_regs.status_copy[145]$_SDFF_PP0_/QN"}},
        {"name": "seen_read_data", "function": "ao22",
         "inputs": {"A1": "_29845_/Y", "A2": "gate:seen_read", "B1": "_29884_/Y", "B2": "_29884_/Y"},
         "loads": ["u_apb_regs.prdata_q[6]$_DFF_P_/D"]}
      ],
      "flop": {"name": "seen_register", "inputs": {"D": "gate:seen_next"}}
    }
  },
  "rewires": [
    {"pin": "_29829_/A", "from": "u_apb_regs.u_revision.u_bit0.u_low/L", "to": "u_apb_regs.u_revision.u_bit0.u_high/H"}
  ],
  "expect": {
    "_30330_": {"master": "INV", "pins": {"A": "u_axi_read.error_resp[1]$_SDFFE_PP0P_/QN"}},
    "_30399_": {"master": "NOR2", "pins": {"A": "u_axi_read.pin_new$_SDFF_PP0_/QN", "B": "u_axi_read.pin_resp[1]$_DFF_P_/QN"}},
    "_30400_": {"master": "NOR2", "pins": {"A": "u_axi_read.pin_new$_SDFF_PP0_/QN", "B": "u_axi_read.pin_resp[0]$_DFF_P_/QN"}},
    "_30452_": {"master": "AND2", "pins": {"A": "_30329_/Y", "B": "u_apb_regs.frame_start$_SDFF_PP0_/QN"}},
    "_30329_": {"master": "INV", "pins": {"A": "u_axi_read.error_resp[0]$_SDFFE_PP0P_/QN"}},
    "_30453_": {"master": "OA331", "pins": {"A1": "_30452_/Y", "A2": "_30400_/Y", "A3": "_30400_/Y", "B1": "_30452_/Y",
                 "B2": "u_axi_read.error_resp[1]$_SDFFE_PP0P_/QN", "B3": "_24297_/Y", "C1": "rebuffer2744/Y", "Y": "u_axi_read.error_resp[0]$_SDFFE_PP0P_/D"}},
    "_30455_": {"master": "AO32", "pins": {"A1": "_30399_/Y", "A2": "rebuffer2744/Y", "A3": "_30454_/Y", "B1": "_30330_/Y",
                 "B2": "rebuffer2809/Y", "Y": "u_axi_read.error_resp[1]$_SDFFE_PP0P_/D"}},
    "_24297_": {"master": "INV", "pins": {"A": "u_apb_regs.frame_start$_SDFF_PP0_/QN"}},
    "input41": {"master": "BUF", "pins": {"A": "PIN/apb_pwdata[6]"}},
    "rebuffer3808": {"master": "BUF", "pins": {"A": "_24209_/Y"}},
    "_24209_": {"master": "AND4", "pins": {"A": "input45/Y", "B": "input11/Y", "C": "_22316_/Y", "D": "input12/Y"}},
    "_22316_": {"master": "INV", "pins": {"A": "u_apb_regs.ready_q$_SDFF_PP0_/QN"}},
    "input45": {"master": "BUF", "pins": {"A": "PIN/apb_pwrite"}},
    "input11": {"master": "BUF", "pins": {"A": "PIN/apb_penable"}},
    "input12": {"master": "BUF", "pins": {"A": "PIN/apb_psel"}},
    "_29845_": {"master": "AND2", "pins": {"A": "_24212_/Y", "B": "_24233_/Y"}},
    "rebuffer629": {"master": "BUF", "pins": {"A": "u_preset_sync.stage2$_DFF_P_/QN"}},
    "_29884_": {"master": "NAND2", "pins": {"A": "_29883_/Y", "B": "_29881_/Y", "Y": "u_apb_regs.prdata_q[6]$_DFF_P_/D"}},
    "_29829_": {"master": "INV", "pins": {"A": "u_apb_regs.u_revision.u_bit0.u_low/L"}}
  }
}
