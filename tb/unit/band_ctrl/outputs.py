#!/usr/bin/env python3
"""Fail unless every output of band_ctrl and every core output of host_top
comes straight from a flop. usage: outputs.py [SOURCE_ROOT]"""
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
BUILD = os.environ.get('BUILD', os.path.join(ROOT, 'build', 'band_ctrl_outputs'))

FLOPS = {'$dff', '$adff', '$dffe', '$adffe', '$sdff', '$sdffe', '$sdffce', '$aldff', '$aldffe',
         '$dffsr', '$dffsre'}

# the pins of host_top, which leave through I/O cells or go to the board
HOST_PINS = {'rgmii_txc', 'rgmii_tx_ctl', 'rgmii_txd', 'mdc', 'mdio_o', 'mdio_oe', 'phy_rst_n',
             'flash_cs_n', 'flash_sck', 'flash_mosi', 'programn_drive', 'rx_reset_req'}


def netlist(src, top, files):
    os.makedirs(BUILD, exist_ok=True)
    out = os.path.join(BUILD, top + '.json')
    script = ('read_slang %s --top %s; hierarchy -top %s; proc; flatten; opt_clean; write_json %s'
              % (' '.join(os.path.join(src, f) for f in files), top, top, out))
    run = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit('yosys failed on %s:\n%s' % (top, run.stdout + run.stderr))
    return json.load(open(out))['modules'][top]


def unregistered(module, skip=()):
    drivers = {}
    for name, cell in module['cells'].items():
        for port, direction in cell.get('port_directions', {}).items():
            if direction == 'output':
                for bit in cell['connections'][port]:
                    drivers[bit] = (cell['type'], port)
    bad = []
    for name, port in module['ports'].items():
        if port['direction'] != 'output' or name in skip:
            continue
        for index, bit in enumerate(port['bits']):
            if bit in ('0', '1', 'x', 'z'):
                continue
            kind = drivers.get(bit)
            if kind is None or kind[0] not in FLOPS or kind[1] != 'Q':
                bad.append('%s[%d] (%s)' % (name, index, kind[0] if kind else 'no cell'))
                break
    return bad


def main():
    src = sys.argv[1] if len(sys.argv) > 1 else ROOT
    host_files = (['rtl/common/d2db_pkg.sv', 'rtl/host/host_pkg.sv', 'rtl/common/cdc_sync.sv',
                   'rtl/common/cdc_pulse.sv', 'rtl/common/cdc_handshake.sv',
                   'rtl/common/reset_sync.sv', 'rtl/common/reset_leaf.sv', 'tb/prims/ecp5_prims.sv']
                  + sorted('rtl/host/' + f for f in os.listdir(os.path.join(src, 'rtl', 'host'))
                           if f.endswith('.sv') and f != 'host_pkg.sv'))
    checks = [
        ('band_ctrl', ['rtl/common/d2db_pkg.sv', 'rtl/ctrl/band_ctrl.sv'], ()),
        ('host_top', host_files, HOST_PINS),
    ]
    failed = False
    for top, files, skip in checks:
        bad = unregistered(netlist(src, top, files), skip)
        if bad:
            failed = True
            print('FAIL %s: outputs not driven by a flop: %s' % (top, ', '.join(bad)))
        else:
            print('PASS %s: every checked output comes from a flop' % top)
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
