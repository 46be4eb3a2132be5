// Fault injection into the macro models.
//
// A bench corrupts stored data by setting a mask below. The next matching
// write or read of a macro of that kind XORs the mask into the data that it
// stores or returns, adds one to the kind's count and clears the mask. With
// keep_masks 1 a mask stays set and corrupts every matching access until the
// bench clears it. scope, when not empty, limits faults to the macros whose
// instance path contains it, such as "u_bank2"; the same edge may see several
// macros of one kind, and then only the first one evaluated takes the fault.
//
//   slc_fault_pkg::ram256x128_write_mask = 128'h1;   // one bit of a data word
//   ... drive the mesh write of a line ...
//   wait (slc_fault_pkg::ram256x128_count == 1);
//
// Masks change stored rows (write) or the registered read data (read), so a
// write fault stays in the macro and a read fault is seen once. List this file
// with the macro models, in any order.
package slc_fault_pkg;

  string scope = "";
  bit keep_masks = 1'b0;

  // fakeram7_64x256, tag rows
  bit [255:0] ram64x256_write_mask = '0;
  bit [255:0] ram64x256_read_mask = '0;
  int unsigned ram64x256_count = 0;

  // fakeram_256x128, data words
  bit [127:0] ram256x128_write_mask = '0;
  bit [127:0] ram256x128_read_mask = '0;
  int unsigned ram256x128_count = 0;

  // fakeram_256x64, check bytes
  bit [63:0] ram256x64_write_mask = '0;
  bit [63:0] ram256x64_read_mask = '0;
  int unsigned ram256x64_count = 0;

  // fakeregfile_64x64, fill and writeback buffers
  bit [63:0] regfile64x64_write_mask = '0;
  bit [63:0] regfile64x64_read_mask = '0;
  int unsigned regfile64x64_count = 0;

  function automatic bit in_scope(string path);
    if (scope.len() == 0) begin
      return 1'b1;
    end
    for (int i = 0; i + scope.len() <= path.len(); i++) begin
      if (path.substr(i, i + scope.len() - 1) == scope) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit [255:0] take_ram64x256(bit write, string path);
    take_ram64x256 = write ? ram64x256_write_mask : ram64x256_read_mask;
    if (take_ram64x256 == '0 || !in_scope(path)) begin
      return '0;
    end
    ram64x256_count++;
    if (!keep_masks && write) ram64x256_write_mask = '0;
    if (!keep_masks && !write) ram64x256_read_mask = '0;
  endfunction

  function automatic bit [127:0] take_ram256x128(bit write, string path);
    take_ram256x128 = write ? ram256x128_write_mask : ram256x128_read_mask;
    if (take_ram256x128 == '0 || !in_scope(path)) begin
      return '0;
    end
    ram256x128_count++;
    if (!keep_masks && write) ram256x128_write_mask = '0;
    if (!keep_masks && !write) ram256x128_read_mask = '0;
  endfunction

  function automatic bit [63:0] take_ram256x64(bit write, string path);
    take_ram256x64 = write ? ram256x64_write_mask : ram256x64_read_mask;
    if (take_ram256x64 == '0 || !in_scope(path)) begin
      return '0;
    end
    ram256x64_count++;
    if (!keep_masks && write) ram256x64_write_mask = '0;
    if (!keep_masks && !write) ram256x64_read_mask = '0;
  endfunction

  function automatic bit [63:0] take_regfile64x64(bit write, string path);
    take_regfile64x64 = write ? regfile64x64_write_mask : regfile64x64_read_mask;
    if (take_regfile64x64 == '0 || !in_scope(path)) begin
      return '0;
    end
    regfile64x64_count++;
    if (!keep_masks && write) regfile64x64_write_mask = '0;
    if (!keep_masks && !write) regfile64x64_read_mask = '0;
  endfunction

endpackage
