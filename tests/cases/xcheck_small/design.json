{
  "top": "pcc_slice",
  "files": ["pcc_slice.sv"]
}
