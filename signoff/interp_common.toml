# memories, scan, allowances and crossings of every configuration of the
# interpolation unit

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains by the flow after floorplan and global placement"

[[allow]]
what = "unread_input"
names = ["seq_clause[18]", "seq_clause[19]", "seq_clause[20]", "seq_clause[21]", "seq_clause[22]", "seq_clause[23]", "seq_clause[24]", "seq_clause[25]", "seq_clause[26]", "seq_clause[27]", "seq_clause[28]", "seq_clause[29]", "seq_clause[30]", "seq_clause[31]", "seq_clause[32]", "seq_clause[33]", "seq_clause[34]", "seq_clause[35]", "seq_clause[36]", "seq_clause[37]", "seq_clause[38]", "seq_clause[39]", "seq_clause[40]", "seq_clause[41]", "seq_clause[42]", "seq_clause[43]", "seq_clause[44]", "seq_clause[45]", "seq_clause[46]", "seq_clause[47]"]
reason = "reserved bits of the clause word and the wave number above its half bit, which the unit does not need"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike; only HTRANS[1] marks a transfer"

[[allow]]
what = "constant_output"
names = ["ahb_resp"]
reason = "the slave completes every transfer with OKAY"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the hclk flops at the head of the last chain and the clk flops behind them, open while the hclk flop's clock is low"

# crossings between clk and hclk: a request and acknowledge handshake each
# way, whose data registers change only between handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.set_req*", "u_ahb.stat_ack*", "u_settings.set_ack*", "u_settings.stat_req*"]
reason = "level request and acknowledge of the setting and status handshakes, each held until the other side answers, through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.set_data*", "u_settings.stat_data*"]
reason = "setting and status words, held from before the request rises until after the acknowledge, across a reset of either side too, since neither side starts a transfer before the last one has ended; taken on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hrst_n"]
modes = ["func"]
reason = "each reset enters only its own domain's two-flop synchronizer"
