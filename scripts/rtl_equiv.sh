#!/bin/bash
# ----------------------------------------------------------------------------
# rtl_equiv.sh : register equivalence of units against a revision
# ----------------------------------------------------------------------------
# usage: [EQUIV_DEPTH=2] scripts/rtl_equiv.sh REVISION UNIT...   (from the project's root)
set -u

depth=${EQUIV_DEPTH:-1}
if [ "$depth" != 1 ] && [ "$depth" != 2 ]; then
  echo "FAIL: EQUIV_DEPTH must be 1 or 2"
  exit 1
fi
revision=$1
shift
root=$(pwd)
work=$root/build/rtl_equiv
rm -rf "$work"
mkdir -p "$work/gold/rtl"

# Sources of the revision
for file in $(git ls-tree --name-only "$revision" rtl/); do
  git show "$revision:$file" > "$work/gold/$file"
done

# Write data of a macro
# A macro takes its write data pin only in a cycle with its enable and write
# enable high. Where that pin is driven by a register of its own whose only
# load is the pin, and both enables by registers, the pin is compared only in
# cycles that write, and the register's next value only in cycles that load
# it for a write (both enable registers' next values high). Its contents in
# any other cycle never reach a macro, so a gate that opens more often than
# before may load it with other data. Every other macro input is compared in
# every cycle. The script stops where such a register has another load.
#
# Clock gate and register cut
# The gate is read as a black box, and a flop on its gated clock is taken
# as a flop on the gate's clock that loads when the gate's enable is high.
# The proof compares register contents, so a gate that opens more often
# than before passes when its flops hold their value in the extra cycles.
# The test enable is left out, since it is low in the functional mode and
# the scan flops take their scan input while it is high. Every flop is then
# cut into an input for its output and an output for its next value.
cat > "$work/clock_gate.v" <<'EOF'
module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);
endmodule
EOF

cat > "$work/cut_flops.py" <<'EOF'
import re
import sys

source, target, macro_source = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(source).read().split('\n')

# Macro pins, from the netlist before the macros were deleted
macros = []
macro_lines = open(macro_source).read().split('\n')
current = None
for line in macro_lines:
    if line.startswith('  cell \\fakeram'):
        current = {}
    elif current is not None and line == '  end':
        macros.append(current)
        current = None
    elif current is not None:
        match = re.match(r'    connect \\(ce_in|we_in|wd_in) (.+)$', line)
        if match:
            current[match.group(1)] = match.group(2)

# Cell blocks and the unit's module, which holds the cells
blocks = []
start = None
for number, line in enumerate(lines):
    if line.startswith('  cell '):
        start = number
    elif line == '  end' and start is not None:
        blocks.append((start, number))
        start = None
module = max(number for number, line in enumerate(lines) if line.startswith('module ') and number < blocks[0][0])
end = next(number for number, line in enumerate(lines) if line == 'end' and number > module)
ports = [int(match.group(1)) for line in lines[module:end]
         for match in [re.search(r' (?:input|output|inout) (\d+) ', line)] if match]

def pins_of(first, last):
    found = {}
    for line in lines[first + 1:last]:
        match = re.match(r'    (connect|parameter) (\\\S+) (.+)$', line)
        if match:
            found[match.group(2)] = match.group(3)
    return found

gates = {}
gate_blocks = set()
for first, last in blocks:
    if lines[first].split()[1] == '\\clock_gate':
        pins = pins_of(first, last)
        gates[pins['\\gated_clk']] = (pins['\\clk'], pins['\\enable'])
        gate_blocks.add((first, last))

# Registers on a macro's write data pin, with the registers of its enables
flop_of_q = {}
for first, last in blocks:
    if lines[first].split()[1] in ('$dff', '$dffe'):
        pins = pins_of(first, last)
        flop_of_q[pins['\\Q']] = first
def base_of(first):
    pins = pins_of(first, blocks[[b[0] for b in blocks].index(first)][1])
    q = pins['\\Q']
    name = re.sub(r'\s+', '', q) if not q.startswith('{') else lines[first].split()[2]
    return name.lstrip('\\$')
masked = {}
masked_pins = []
for pins in macros:
    if set(pins) != {'ce_in', 'we_in', 'wd_in'}:
        sys.exit('a macro without ce_in, we_in and wd_in')
    if not all(pins[pin] in flop_of_q for pin in pins):
        continue
    wd = pins['wd_in']
    if not wd.startswith('\\') or ' ' in wd:
        continue
    token = re.compile(re.escape(wd) + r'(?![\w.$\\])')
    uses = [number for number, line in enumerate(lines[module:end], module)
            if token.search(line) and not line.startswith('  wire ')]
    if uses != [number for number in uses if number > flop_of_q[wd] and
                any(first <= number <= last for first, last in blocks if first == flop_of_q[wd])]:
        sys.exit(f'write data register {wd} has a load beside the macro')
    masked[base_of(flop_of_q[wd])] = (base_of(flop_of_q[pins['ce_in']]), base_of(flop_of_q[pins['we_in']]))
    masked_pins.append((wd, pins['ce_in'], pins['we_in']))

# Flops become an input for their output and an output for their next value
wires = []
cells = []
cut = []
flops = 0
gated = 0
bits = 0
for first, last in blocks:
    if (first, last) in gate_blocks:
        continue
    kind = lines[first].split()[1]
    pins = pins_of(first, last)
    clock = pins.get('\\CLK') if kind in ('$dff', '$dffe') else None
    for pin, signal in pins.items():
        if signal in gates and pin != '\\CLK':
            sys.exit(f'gated clock {signal} reaches {kind} pin {pin}')
    if re.search(r'ff|latch|mem|sr', kind) and clock is None:
        sys.exit(f'no model of {kind} in the proof')
    if clock is None:
        if any(signal in gates for signal in pins.values()):
            sys.exit(f'gated clock reaches {kind}')
        continue
    if pins['\\CLK_POLARITY'] != '1' or pins.get('\\EN_POLARITY', '1') != '1':
        sys.exit(f'flop {lines[first].split()[2]} of another polarity')
    enables = [pins['\\EN']] if kind == '$dffe' else []
    if clock in gates:
        clock, gate_enable = gates[clock]
        enables.append(gate_enable)
        gated += 1
    if clock != '\\clk':
        sys.exit(f'flop {lines[first].split()[2]} on clock {clock}')
    width = int(pins['\\WIDTH'])
    q = pins['\\Q']
    d = pins['\\D']
    base = re.sub(r'\s+', '', q) if not pins['\\Q'].startswith('{') else lines[first].split()[2]
    base = base.lstrip('\\$')
    ports += [max(ports, default=0) + 1, max(ports, default=0) + 2]
    wires += [f'  wire width {width} input {ports[-2]} \\{base}.q',
              f'  wire width {width} output {ports[-1]} \\{base}.d']
    cells.append(f'  connect {q} \\{base}.q')
    if len(enables) == 2:
        wires.append(f'  wire $cut_enable${flops}')
        cells += [f'  cell $and $cut_and${flops}',
                  '    parameter \\A_SIGNED 0', '    parameter \\A_WIDTH 1',
                  '    parameter \\B_SIGNED 0', '    parameter \\B_WIDTH 1', '    parameter \\Y_WIDTH 1',
                  f'    connect \\A {enables[0]}', f'    connect \\B {enables[1]}',
                  f'    connect \\Y $cut_enable${flops}', '  end']
        enables = [f'$cut_enable${flops}']
    next_name = f'\\{base}.d'
    if base in masked:
        next_name = f'\\{base}.next'
        ce_base, we_base = masked[base]
        wires += [f'  wire width {width} {next_name}', f'  wire \\{base}.write_cycle']
        cells += [f'  cell $and $cut_written${flops}',
                  '    parameter \\A_SIGNED 0', '    parameter \\A_WIDTH 1',
                  '    parameter \\B_SIGNED 0', '    parameter \\B_WIDTH 1', '    parameter \\Y_WIDTH 1',
                  f'    connect \\A \\{ce_base}.d', f'    connect \\B \\{we_base}.d',
                  f'    connect \\Y \\{base}.write_cycle', '  end',
                  f'  cell $mux $cut_masked${flops}', f'    parameter \\WIDTH {width}',
                  f"    connect \\A {width}'" + '0' * width, f'    connect \\B {next_name}',
                  f'    connect \\S \\{base}.write_cycle', f'    connect \\Y \\{base}.d', '  end']
    if enables:
        cells += [f'  cell $mux $cut_mux${flops}', f'    parameter \\WIDTH {width}',
                  f'    connect \\A \\{base}.q', f'    connect \\B {d}',
                  f'    connect \\S {enables[0]}', f'    connect \\Y {next_name}', '  end']
    else:
        cells.append(f'  connect {next_name} {d}')
    cut.append((first, last))
    flops += 1
    bits += width

for line in lines[module:end]:
    if line.startswith('  connect ') and any(part in gates for part in line.split()[1:]):
        sys.exit(f'gated clock in {line.strip()}')

# Write data pins become outputs that read zero in cycles that do not write
for number, (wd, ce, we) in enumerate(masked_pins):
    for index in range(module, end):
        match = re.match(r'  wire (width \d+ )?output \d+ ' + re.escape(wd) + '$', lines[index])
        if match:
            width = int((match.group(1) or 'width 1 ').split()[1])
            lines[index] = f'  wire width {width} {wd}'
            break
    else:
        sys.exit(f'write data pin {wd} is not an output')
    ports.append(max(ports) + 1)
    wires += [f'  wire width {width} output {ports[-1]} {wd}.written', f'  wire $cut_write_pin{number}']
    cells += [f'  cell $and $cut_pin_and{number}',
              '    parameter \\A_SIGNED 0', '    parameter \\A_WIDTH 1',
              '    parameter \\B_SIGNED 0', '    parameter \\B_WIDTH 1', '    parameter \\Y_WIDTH 1',
              f'    connect \\A {ce}', f'    connect \\B {we}', f'    connect \\Y $cut_write_pin{number}', '  end',
              f'  cell $mux $cut_pin_mux{number}', f'    parameter \\WIDTH {width}',
              f"    connect \\A {width}'" + '0' * width, f'    connect \\B {wd}',
              f'    connect \\S $cut_write_pin{number}', f'    connect \\Y {wd}.written', '  end']

# Edits from the bottom up
lines[end:end] = cells
for first, last in sorted(gate_blocks | set(cut), reverse=True):
    while lines[first - 1].startswith('  attribute'):
        first -= 1
    del lines[first:last + 1]
lines[module + 1:module + 1] = wires
open(target, 'w').write('\n'.join(lines))
print(f'{flops} registers of {bits} bits, {gated} of them behind {len(gates)} clock gates, '
      f'{len(masked)} write data registers compared in writing cycles')
EOF

# Two-cycle proof
# A register that holds a copy or an earlier computation has no partner in
# the revision, so its cut output is free and the plain proof fails on it.
# EQUIV_DEPTH=2 joins two copies of each cut side, the second loaded from the
# first, and proves two cases. The step case shows that when the outputs and
# shared registers agree after one cycle they agree after the next, with
# every register of either side free before the first. The base case shows
# that they agree after the first two cycles when the first holds reset. The
# proof covers every cycle from the second after a reset on, from equal
# contents of the shared registers. A new register whose next value reads
# its own contents, such as a copy that holds, stays free after one cycle,
# so it fails this proof as well.
cat > "$work/unroll.py" <<'EOF'
import re
import sys

gold_file, gate_file, gold_name, gate_name, mode, target = sys.argv[1:7]


def ports_of(path, name):
    inputs, outputs = {}, {}
    inside = False
    for line in open(path):
        line = line.rstrip('\n')
        if line.startswith('module '):
            inside = line.split()[1] == '\\' + name
            continue
        if not inside:
            continue
        if line == 'end':
            break
        match = re.match(r'  wire (?:width (\d+) )?(input|output) \d+ \\(\S+)$', line)
        if match:
            width = int(match.group(1) or 1)
            (inputs if match.group(2) == 'input' else outputs)[match.group(3)] = width
    return inputs, outputs


gold_in, gold_out = ports_of(gold_file, gold_name)
gate_in, gate_out = ports_of(gate_file, gate_name)
gold_state = {name[:-2] for name in gold_in if name.endswith('.q')}
gate_state = {name[:-2] for name in gate_in if name.endswith('.q')}
gold_ports = {name: width for name, width in gold_in.items() if not name.endswith('.q')}
gate_ports = {name: width for name, width in gate_in.items() if not name.endswith('.q')}
if gold_ports != gate_ports:
    sys.exit('the unit inputs differ: ' + ' '.join(sorted(set(gold_ports) ^ set(gate_ports))))
shared = sorted(gold_state & gate_state)
for name in shared:
    if gold_in[name + '.q'] != gate_in[name + '.q']:
        sys.exit(f'register {name} changed width')
outputs = sorted(name for name in gold_out if not name.endswith('.d'))
if outputs != sorted(name for name in gate_out if not name.endswith('.d')):
    sys.exit('the unit outputs differ')
if mode == 'base' and 'rst' not in gold_ports:
    sys.exit('no rst input for the base case')

wires = []
cells = []
port_number = [0]
count = [0]


def wire(name, width, direction=None):
    text = f'  wire width {width} '
    if direction:
        port_number[0] += 1
        text += f'{direction} {port_number[0]} '
    wires.append(text + name)
    return name


def fresh(prefix):
    count[0] += 1
    return f'${prefix}${count[0]}'


# Inputs of each step, shared by both sides
step_inputs = []
for step in range(2):
    names = {}
    for name, width in gold_ports.items():
        if mode == 'base' and step == 0 and name == 'rst':
            names[name] = "1'1"
        else:
            names[name] = wire(f'\\s{step}.{name}', width, 'input')
    step_inputs.append(names)

# Register contents at the first step: shared where both sides keep the
# register, free where only one does
first_state = {}
for name in shared:
    first_state[('gold', name)] = first_state[('gate', name)] = wire(f'\\s0.{name}.q', gold_in[name + '.q'], 'input')
for side, state, widths in (('gold', gold_state, gold_in), ('gate', gate_state, gate_in)):
    for name in sorted(state - set(shared)):
        first_state[(side, name)] = wire(f'\\s0.{side}.{name}.q', widths[name + '.q'], 'input')

# Two steps of each side, the second loaded from the first
values = {}
for step in range(2):
    for side, module, state, ins, outs in (('gold', gold_name, gold_state, gold_in, gold_out),
                                           ('gate', gate_name, gate_state, gate_in, gate_out)):
        instance = f'\\{side}{step}'
        lines = [f'  cell \\{module} {instance}']
        for name in gold_ports:
            lines.append(f'    connect \\{name} {step_inputs[step][name]}')
        for name in sorted(state):
            source = first_state[(side, name)] if step == 0 else values[(side, 0, name + '.d')]
            lines.append(f'    connect \\{name}.q {source}')
        for name, width in outs.items():
            values[(side, step, name)] = wire(f'\\{side}{step}.{name}', width)
            lines.append(f'    connect \\{name} {values[(side, step, name)]}')
        cells += lines + ['  end']


def agree(step, names):
    flags = []
    for name in names:
        width = gold_out[name]
        if gate_out[name] != width:
            sys.exit(f'{name} changed width')
        flag = wire(fresh('eq'), 1)
        cells.extend([f'  cell $eq {fresh("cell")}',
                      '    parameter \\A_SIGNED 0', f'    parameter \\A_WIDTH {width}',
                      '    parameter \\B_SIGNED 0', f'    parameter \\B_WIDTH {width}',
                      '    parameter \\Y_WIDTH 1',
                      f'    connect \\A {values[("gold", step, name)]}',
                      f'    connect \\B {values[("gate", step, name)]}',
                      f'    connect \\Y {flag}', '  end'])
        flags.append(flag)
    result = wire(fresh('all'), 1)
    cells.extend([f'  cell $reduce_and {fresh("cell")}',
                  '    parameter \\A_SIGNED 0', f'    parameter \\A_WIDTH {len(flags)}',
                  '    parameter \\Y_WIDTH 1',
                  f'    connect \\A {{ {" ".join(reversed(flags))} }}',
                  f'    connect \\Y {result}', '  end'])
    return result


next_state = [name + '.d' for name in shared]
second = agree(1, outputs + next_state)
if mode == 'step':
    first = agree(0, outputs + next_state)
else:
    first = agree(0, next_state) if next_state else "1'1"

# Failure: the first step agrees (step case) or the first step holds reset
# and its next state differs (base case), and the second step does not agree
bad = wire('\\trigger', 1, 'output')
second_bad = wire(fresh('bad'), 1)
cells.extend([f'  cell $not {fresh("cell")}', '    parameter \\A_SIGNED 0', '    parameter \\A_WIDTH 1',
              '    parameter \\Y_WIDTH 1', f'    connect \\A {second}', f'    connect \\Y {second_bad}', '  end'])
if mode == 'step':
    combine, first_term = '$and', first
else:
    combine, first_term = '$or', wire(fresh('bad'), 1)
    cells.extend([f'  cell $not {fresh("cell")}', '    parameter \\A_SIGNED 0', '    parameter \\A_WIDTH 1',
                  '    parameter \\Y_WIDTH 1', f'    connect \\A {first}', f'    connect \\Y {first_term}', '  end'])
cells.extend([f'  cell {combine} {fresh("cell")}', '    parameter \\A_SIGNED 0', '    parameter \\A_WIDTH 1',
              '    parameter \\B_SIGNED 0', '    parameter \\B_WIDTH 1', '    parameter \\Y_WIDTH 1',
              f'    connect \\A {first_term}', f'    connect \\B {second_bad}', f'    connect \\Y {bad}', '  end'])

with open(target, 'w') as out:
    out.write('module \\unrolled\n')
    out.write('\n'.join(wires + cells))
    out.write('\nend\n')
print(f'{len(shared)} shared registers, {len(gold_state - gate_state)} only in the revision, '
      f'{len(gate_state - gold_state)} only in the worktree')
EOF

# One side of the proof
# The macro outputs become inputs shared by both sides, since the macro
# inputs are registers that the proof compares.
side() {
  local source=$1 unit=$2 name=$3
  local models=$root/tb/models
  cat > "$work/$name.ys" <<EOF
read_verilog -lib $work/clock_gate.v $models/fakeram7_256x32.v $models/fakeregfile_64x64.v $models/fakeram7_64x256.v $models/fakeram_256x128.v
read_slang --compat=vcs --top $unit --ignore-assertions $source/rtl/orlop_pkg.sv $source/rtl/sram_check_data.sv $source/rtl/sram_check_tag.sv $source/rtl/sram_merge_data.sv $source/rtl/regfile_64x64.sv $source/rtl/$unit.sv
hierarchy -top $unit
proc
flatten
opt_clean
# Macro outputs become shared inputs, and macro inputs outputs, so that the
# registers ahead of a macro are compared before the macro is deleted.
expose -input t:fakeram* %co:+[rd_out] t:fakeregfile* %co:+[rdata_out] %u w:* %i
expose t:fakeram* %ci:+[ce_in,we_in,addr_in,wd_in] w:* %i
write_rtlil $work/$name.macros.il
delete t:fakeram* t:fakeregfile*
opt_clean
rename $unit $name
write_rtlil $work/$name.raw.il
EOF
  yosys -q -l "$work/$name.log" "$work/$name.ys" &&
    python3 "$work/cut_flops.py" "$work/$name.raw.il" "$work/$name.il" "$work/$name.macros.il" > "$work/$name.flops"
}

status=0
for unit in "$@"; do
  side "$work/gold" "$unit" gold_$unit || { echo "FAIL $unit: gold does not build"; status=1; continue; }
  side "$root" "$unit" gate_$unit || { echo "FAIL $unit: worktree does not build"; status=1; continue; }

  # Register correspondence by name
  # ABC proves one combinational miter over the unit's outputs and the next
  # state of every register, as functions of the same state and inputs. A
  # plain SAT call does not finish on the decoder's XOR trees. Constant x
  # bits become 0 on both sides.
  cat > "$work/prove_$unit.ys" <<EOF
read_rtlil $work/gold_$unit.il
read_rtlil $work/gate_$unit.il
miter -equiv -flatten gold_$unit gate_$unit miter
hierarchy -top miter
flatten
techmap
opt_clean
setundef -zero
select -assert-none t:\$*ff* t:\$*latch* t:\$mem*
aigmap
write_aiger -zinit $work/miter_$unit.aig
EOF
  if [ "$depth" = 1 ]; then
    verdict=""
    if yosys -q -l "$work/prove_$unit.log" "$work/prove_$unit.ys" > /dev/null 2>&1; then
      verdict=$(yosys-abc -c "read_aiger $work/miter_$unit.aig; &get; &cec -m" 2>&1 | tee "$work/abc_$unit.log" | grep -o 'Networks are [A-Z ]*equivalent')
    fi
    if [ "$verdict" = "Networks are equivalent" ]; then
      echo "PASS $unit: outputs and next state equal to $revision, $(cat "$work/gate_$unit.flops")"
    else
      echo "FAIL $unit: not proven equal to $revision (build/rtl_equiv/prove_$unit.log, abc_$unit.log)"
      status=1
    fi
    continue
  fi

  # Base and step cases of the two-cycle proof
  proven=0
  for case in base step; do
    python3 "$work/unroll.py" "$work/gold_$unit.il" "$work/gate_$unit.il" gold_$unit gate_$unit $case \
      "$work/unrolled_${case}_$unit.il" > "$work/unrolled_${case}_$unit.count" || break
    cat > "$work/prove_${case}_$unit.ys" <<EOF
read_rtlil $work/gold_$unit.il
read_rtlil $work/gate_$unit.il
read_rtlil $work/unrolled_${case}_$unit.il
hierarchy -top unrolled
flatten
techmap
opt_clean
setundef -zero
select -assert-none t:\$*ff* t:\$*latch* t:\$mem*
aigmap
write_aiger -zinit $work/unrolled_${case}_$unit.aig
EOF
    yosys -q -l "$work/prove_${case}_$unit.log" "$work/prove_${case}_$unit.ys" > /dev/null 2>&1 || break
    verdict=$(yosys-abc -c "read_aiger $work/unrolled_${case}_$unit.aig; &get; &cec -m" 2>&1 | tee "$work/abc_${case}_$unit.log" | grep -o 'Networks are [A-Z ]*equivalent')
    [ "$verdict" = "Networks are equivalent" ] || break
    proven=$((proven + 1))
  done
  if [ "$proven" = 2 ]; then
    echo "PASS $unit: outputs and next state equal to $revision over two cycles from reset, $(cat "$work/unrolled_step_$unit.count"), $(cat "$work/gate_$unit.flops")"
  else
    echo "FAIL $unit: not proven equal to $revision over two cycles (build/rtl_equiv/prove_${case}_$unit.log, abc_${case}_$unit.log)"
    status=1
  fi
done
exit $status
