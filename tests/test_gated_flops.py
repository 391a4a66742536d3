import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, 'scripts', 'gated_flops.py')

NETLIST = '''module topsail_ulc ();
  sky130_fd_sc_hd__sdlclkp_1 \\u_fft.u_block_gate.u_gate  (
    .CLK(clk),
    .GATE(open),
    .GCLK(\\u_fft._001_ ),
    .SCE(scan_en)
  );
  sky130_fd_sc_hd__dfxtp_1 \\u_fft.word[0]$_DFF_P_  (
    .CLK(\\u_fft._001_ ),
    .D(d0),
    .Q(q0)
  );
  sky130_fd_sc_hd__dfrtp_1 \\u_fft.valid$_DFF_PN0_  (
    .CLK(clk),
    .D(d1),
    .Q(q1),
    .RESET_B(rst)
  );
  sky130_fd_sc_hd__dfxtp_1 \\u_crossbar.sum[0]$_DFF_P_  (
    .CLK(clk),
    .D(d2),
    .Q(q2)
  );
endmodule
'''


def run(tmp_path, text):
    netlist = tmp_path / 'netlist.v'
    netlist.write_text(text)
    return subprocess.run([sys.executable, SCRIPT, str(netlist)], capture_output=True, text=True)


def test_counts_by_unit(tmp_path):
    result = run(tmp_path, NETLIST)
    assert result.returncode == 0, result.stderr
    rows = result.stdout.split('   * - ')[1:]
    table = {row.split('\n')[0]: [line.strip('- ').strip() for line in row.split('\n')[1:4]] for row in rows}
    assert table['ulc_fft64'] == ['1', '1', '2']
    assert table['ulc_crossbar'] == ['0', '0', '1']
    assert table['Block'] == ['1', '1', '3']


def test_netlist_without_gates_fails(tmp_path):
    result = run(tmp_path, NETLIST.replace('sdlclkp_1', 'buf_1'))
    assert result.returncode != 0


def test_instance_outside_units_fails(tmp_path):
    result = run(tmp_path, NETLIST.replace('u_crossbar.sum', 'u_spare.sum'))
    assert result.returncode != 0
