include = "signoff/gaur_bte.limits.toml"
design = "design_final.json"
name = "gaur_bte-final"
# Decks and extraction on a 3 mm2 die with 31,000 cells and 16 SRAMs take
# several times the tools' default allowance.
patience = 3

[vars]
variant = "final"

[files]
synth = "build/$variant/synth/gaur_bte.v"
odb = "build/$variant/eco/eco.odb"
gds = "build/$variant/gds/gaur_bte.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops at the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode set the internal reset comes straight from the pin, bypassing the synchronizer"

[[allow]]
what = "unread_input"
names = ["pb_req_addr[0]", "pb_req_addr[1]", "pb_req_addr[2]"]
reason = "requests address whole 64-bit words, so the byte offset within the word is ignored as the interface specifies"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer and IDLE and BUSY start none, so the slave decodes HTRANS[1] alone"

# The final revision keeps the base's outline and pins: its layout is
# compared with the base's final database.
[frozen]
start = "build/base/eco/eco.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision adds the stride logic in the base's outline, keep-out and pins"
