# Mutants of ECO 2's decode, for make eco-decode-mutants. Each line: a name, the
# file under the patched RTL, the text that the patched RTL holds exactly once,
# and the text that replaces it. Fields are separated by tabs. A line whose name
# starts with "equivalent-" is a mutant that changes nothing that the bus can
# see: the bench must not catch it, and the target fails when one is selected.
haddr10-ignored	ahb_port.sv	assign unmapped = ~haddr[10] & (haddr[9:4] != 6'b000000);	assign unmapped = (haddr[9:4] != 6'b000000);
haddr9-dropped	ahb_port.sv	assign unmapped = ~haddr[10] & (haddr[9:4] != 6'b000000);	assign unmapped = ~haddr[10] & (haddr[8:4] != 5'b00000);
haddr4-dropped	ahb_port.sv	assign unmapped = ~haddr[10] & (haddr[9:4] != 6'b000000);	assign unmapped = ~haddr[10] & (haddr[9:5] != 5'b00000);
haddr6-dropped	ahb_port.sv	assign unmapped = ~haddr[10] & (haddr[9:4] != 6'b000000);	assign unmapped = ~haddr[10] & ({haddr[9:7], haddr[5:4]} != 5'b00000);
data-phase-decode	ahb_port.sv	assign unmapped = ~haddr[10] & (haddr[9:4] != 6'b000000);	assign unmapped = ~word_index[8] & (word_index[7:2] != 6'b000000);
haddr10-inverted	ahb_port.sv	assign unmapped = ~haddr[10] & (haddr[9:4] != 6'b000000);	assign unmapped = haddr[10] & (haddr[9:4] != 6'b000000);
decode-inverted	ahb_port.sv	assign unmapped = ~haddr[10] & (haddr[9:4] != 6'b000000);	assign unmapped = ~(~haddr[10] & (haddr[9:4] != 6'b000000));
range-from-0x014	ahb_port.sv	assign unmapped = ~haddr[10] & (haddr[9:4] != 6'b000000);	assign unmapped = ~haddr[10] & (haddr[9:2] > 8'h04);
hrdata-kept	ahb_port.sv	end else if (take && refuse && !hwrite) begin	end else if (take && refuse && !unmapped && !hwrite) begin
equivalent-reduction	ahb_port.sv	assign unmapped = ~haddr[10] & (haddr[9:4] != 6'b000000);	assign unmapped = ~haddr[10] & (|haddr[9:4]);
