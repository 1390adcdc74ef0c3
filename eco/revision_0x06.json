{
  "revision": {"prefix": "u_apb_regs.u_revision.", "from": "0x05", "to": "0x06"}
}
