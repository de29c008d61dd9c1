#!/usr/bin/env python3
# Lockstep bench of the RTL and a synthesized netlist

import os
import re
import sys

netlist, out, rtl_dir = sys.argv[1], sys.argv[2], sys.argv[3]
liberty = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib')
os.makedirs(os.path.join(out, 'rtl'), exist_ok=True)

# copy the RTL with its top renamed
for name in sorted(os.listdir(rtl_dir)):
    if name.endswith('.sv'):
        text = open(os.path.join(rtl_dir, name)).read()
        text = re.sub(r'^module dpi$', 'module dpi_rtl', text, flags=re.M)
        open(os.path.join(out, 'rtl', name), 'w').write(text)

# rename the netlist's top
text = open(netlist).read()
text = re.sub(r'^module dpi\s*\(', 'module dpi_gl(', text, count=1, flags=re.M)
open(os.path.join(out, 'dpi_gl.v'), 'w').write(text)

# write zero-delay cell models from the Liberty functions
used = set(re.findall(r'^\s*(sg13g2_\w+)\s', text, re.M))
models = []
for cell in re.split(r'\n\s*cell\s*\(', open(liberty).read())[1:]:
    name = cell.split(')')[0].strip().strip('"')
    if name not in used or name in ('sg13g2_dfrbpq_1', 'sg13g2_slgcp_1'):
        continue
    inputs, outputs = [], []
    for pin, body in re.findall(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', cell, re.S):
        direction = re.search(r'direction\s*:\s*"?(\w+)', body).group(1)
        function = re.search(r'function\s*:\s*"([^"]*)"', body)
        (outputs if direction == 'output' else inputs).append((pin, function.group(1) if function else None))
    ports = ', '.join(['input ' + p for p, _ in inputs] + ['output ' + p for p, _ in outputs])
    body = ''
    for pin, function in outputs:
        expression = {'1': "1'b1", '0': "1'b0"}.get(function) or function.replace('!', '~').replace('*', ' & ').replace('+', ' | ')
        body += '  assign %s = %s;\n' % (pin, expression)
    models.append('module %s (%s);\n%sendmodule\n' % (name, ports, body))
models.append('''module sg13g2_dfrbpq_1 (input D, input CLK, input RESET_B, output reg Q);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule
''')
open(os.path.join(out, 'cells.v'), 'w').write('\n'.join(models))

# find each unit's module and the declarations of its registers
units = {}
top = open(os.path.join(rtl_dir, 'dpi.sv')).read()
for match in re.finditer(r'^\s*(\w+)\s*(?:#\([^;]*?\))?\s*(u_\w+)\s*\(', top, re.M | re.S):
    units[match.group(2)] = match.group(1)
for match in re.finditer(r'^\s*(\w+)\s*#\(.*?\)\s*(u_\w+)\s*\(', top, re.M | re.S):
    units[match.group(2)] = match.group(1)
sources = {}

# Arrays of single bits with an asynchronous reset become plain vectors, whose
# bits the netlist numbers from the other end: its x[0] is element 4 of x[5].
# Arrays without a reset go through memory mapping and keep their numbering.
REVERSED = {'u_intake.record_valid', 'u_intake.record_known'}


def declaration(unit, signal):
    module = units.get(unit)
    if module is None:
        return None
    if module not in sources:
        sources[module] = open(os.path.join(rtl_dir, module + '.sv')).read()
    match = re.search(r'^\s*(?:input|output)?\s*(\w+(?:::\w+)?)\s*((?:\[[^\]]*\]\s*)*)(?:\w+\s*,\s*)*\b'
                      + re.escape(signal) + r'\b\s*((?:\[[^\]]*\]\s*)*)[;,=)]', sources[module], re.M)
    if not match:
        return None
    simple = match.group(1) in ('logic', 'reg', 'wire', 'bit') and match.group(2).count('[') <= 1
    unpacked = re.findall(r'\[([^\]]*)\]', match.group(3))
    packed = re.match(r'\[\s*(\d+)\s*:\s*(\d+)\s*\]', match.group(2).strip())
    width = abs(int(packed.group(1)) - int(packed.group(2))) + 1 if packed else 1
    return len(unpacked), simple, width


# Memory mapping may also pack the words of a narrow array into wider ones:
# an array of 20 bytes became x[0] to x[4] of 32 bits each, with x[k][b]
# holding bit (32k + b) % 8 of element (32k + b) / 8. The packed width is the
# netlist's own, so read it first.
flop = re.compile(r'^  sg13g2_dfrbpq_1\s+(\\\S+|\S+)\s*\(', re.M)
netlist_width = {}
for match in flop.finditer(text):
    parts = re.match(r'^(.*?)((?:\[\d+\])*)$', re.sub(r'\$_.*$', '', match.group(1).lstrip('\\')))
    index = re.findall(r'\d+', parts.group(2))
    if len(index) == 2:
        netlist_width[parts.group(1)] = max(netlist_width.get(parts.group(1), 0), int(index[1]) + 1)

# pair every named flip-flop of the netlist with the RTL bit of that name
registers, flats, skipped = [], {}, []
for match in flop.finditer(text):
    instance = match.group(1)
    name = re.sub(r'\$_.*$', '', instance.lstrip('\\'))
    if name.startswith('_'):
        continue
    parts = re.match(r'^(.*?)((?:\[\d+\])*)$', name)
    base, index = parts.group(1), re.findall(r'\d+', parts.group(2))
    found = declaration(base.split('.')[0], re.sub(r'\[.*', '', base.split('.')[-1]))
    if found is None:
        skipped.append(name)
        continue
    unpacked, simple, width = found
    if base in REVERSED:
        index = ['$size(r.%s)-1-%s' % (base, index[0])] + index[1:]
    elif simple and unpacked == 1 and len(index) == 2 and netlist_width.get(base, 0) > width:
        bit = int(index[0]) * netlist_width[base] + int(index[1])
        index = [str(bit // width), str(bit % width)]
    if len(index) <= unpacked or simple:
        reference = 'r.%s%s' % (base, ''.join('[%s]' % i for i in index))
    elif len(index) == unpacked + 1:
        head = base + ''.join('[%s]' % i for i in index[:unpacked])
        flats.setdefault(head, 'flat_%d' % len(flats))
        reference = '%s[%s]' % (flats[head], index[unpacked])
    else:
        skipped.append(name)
        continue
    registers.append((instance, name, reference))

inputs = ['clk_core', 'rst_core_n', 'clk_cfg', 'rst_cfg_n', 'test_mode', 'scan_en', 'scan_in', 'in_tvalid', 'in_tdata',
          'in_tkeep', 'in_tlast', 'in_tuser', 'vd_ready', 'ev_ready', 'cfg_req', 'cfg_we', 'cfg_addr', 'cfg_wdata']
outputs = [('in_tready', 1), ('vd_valid', 1), ('vd_data', 32), ('ev_valid', 1), ('ev_data', 64), ('cfg_ack', 1), ('cfg_rdata', 32)]
lines = [open(os.path.join(os.path.dirname(__file__), 'pair_head.sv')).read()]
lines.append('  dpi_rtl r (.*);\n')
for port, width in outputs:
    lines.append('  logic [%d:0] gl_%s;\n' % (width - 1, port))
lines.append('  logic [8:0] gl_scan_out;\n')
lines.append('  dpi_gl g (%s, .scan_out(gl_scan_out), %s);\n' % (
    ', '.join('.%s(%s)' % (p, p) for p in inputs), ', '.join('.%s(gl_%s)' % (p, p) for p, _ in outputs)))
for head, flat in flats.items():
    lines.append('  wire [$bits(r.%s)-1:0] %s = r.%s;\n' % (head, flat, head))
lines.append('  localparam int N = %d;\n  logic [N-1:0] gl_bits, rtl_bits;\n' % len(registers))
for number, (instance, name, reference) in enumerate(registers):
    lines.append('  assign gl_bits[%d] = g.%s .Q;\n  assign rtl_bits[%d] = %s;\n' % (number, instance, number, reference))
lines.append("  string names [N] = '{%s};\n" % ', '.join('"%s"' % name for _, name, _ in registers))
lines.append(open(os.path.join(os.path.dirname(__file__), 'pair_tail.sv')).read())
open(os.path.join(out, 'dpi_pair.sv'), 'w').write(''.join(lines))
print('lockstep: %d registers paired by name, %d left out (%s)' % (len(registers), len(skipped), ', '.join(skipped)))
