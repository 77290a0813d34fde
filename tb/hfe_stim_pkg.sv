// ==================================================================
// hfe_stim_pkg.sv   templates, classes and flow byte streams
// ==================================================================

package hfe_stim_pkg;

  import hfe_ref_pkg::*;

  // ----------------------------------------------------------------
  // Protocol classes and PDU types
  // ----------------------------------------------------------------

  // Class 0 is NVMe/TCP-like (type byte 0, 32-bit little-endian PDU
  // length at 4). Class 1 is RDMA-like (opcode 0, 16-bit big-endian
  // length at 2 plus 12). Class 2 has one base template per flow and a
  // one-byte length, so that a stream parsed from a wrong place still
  // meets short PDUs. Class 3 puts its type byte after a 24-bit length.
  localparam logic [7:0] NOP_CLASS = 8'd3;
  localparam logic [7:0] NOP_INDEX = 8'd31;

  function automatic logic [31:0] std_class(int c);
    case (c)
      0: return class_entry(0, 1, 0, 4, 4, 0, 8'h5A);
      1: return class_entry(0, 1, 1, 2, 2, 12, 8'h00);
      2: return class_entry(0, 0, 1, 2, 1, 20, 8'hC3);
      default: return class_entry(5, 1, 1, 1, 3, -3, 8'h00);
    endcase
  endfunction

  class tmpl_lib;
    logic [255:0] word[64];
    int           hdr_len[64];
    logic [5:0]   tmap[4][32];
    logic [31:0]  centry[4];

    // type indices of each class, by use
    int           clean_types[4][$];
    int           heavy_types[4][$];
    int           odd_types[4][$];

    function void put(int t, int offs[$], int sizes[$]);
      int m;
      word[t] = '0;
      m = 0;
      foreach (offs[i]) begin
        word[t][16*i +: 16] = descriptor(offs[i], sizes[i]);
        if (offs[i] + sizes[i] > m)
          m = offs[i] + sizes[i];
      end
      hdr_len[t] = m;
    endfunction

    function new(prng r);
      int o[$];
      int s[$];
      for (int t = 0; t < 64; t++) begin
        word[t] = '0;
        hdr_len[t] = 16;
      end

      // generic and NVMe/TCP-like
      put(0, '{0, 1, 4, 8}, '{1, 1, 4, 8});
      put(1, '{0, 4, 8, 10, 12, 48, 56}, '{1, 4, 1, 2, 4, 8, 2});
      hdr_len[1] = 72;
      put(2, '{0, 4, 16, 20, 22}, '{1, 4, 2, 2, 2});
      put(3, '{8, 10, 12, 16}, '{2, 2, 4, 4});
      hdr_len[3] = 24;
      put(4, '{4, 8, 12, 16}, '{4, 2, 4, 4});
      hdr_len[4] = 24;
      put(5, '{0, 8, 10, 12, 16}, '{1, 2, 2, 4, 4});
      hdr_len[5] = 24;
      put(6, '{0, 2, 8, 10, 12}, '{1, 1, 2, 1, 4});
      hdr_len[6] = 128;

      // RDMA-like
      put(8, '{0, 2, 5, 9}, '{1, 2, 3, 3});
      put(9, '{0, 5, 12, 20, 24}, '{1, 3, 8, 4, 4});
      put(10, '{5, 9, 12, 24}, '{3, 3, 8, 4});
      put(11, '{0, 9, 12}, '{1, 3, 4});
      put(12, '{0, 5, 9, 12}, '{1, 3, 3, 4});

      // base templates
      put(16, '{0, 1, 4, 12, 16, 18, 24, 32}, '{1, 3, 8, 4, 2, 6, 8, 8});
      put(17, '{4, 6, 8}, '{2, 2, 8});

      // type byte after a field
      put(20, '{0, 2, 3, 5, 6, 8}, '{2, 1, 1, 1, 2, 8});
      put(21, '{5, 6, 10}, '{1, 4, 6});
      put(22, '{0, 4, 8, 12, 16, 20}, '{4, 4, 4, 4, 4, 4});
      put(23, '{5, 16, 40}, '{1, 8, 8});

      // sixteen fields in one 64-byte header
      o = {};
      s = {};
      for (int i = 0; i < 16; i++) begin
        o.push_back(4 * i);
        s.push_back(4);
      end
      put(30, o, s);

      // sixteen fields over 233 bytes
      o = {};
      s = {};
      for (int i = 0; i < 16; i++) begin
        o.push_back(15 * i);
        s.push_back(1 + (i % 8));
      end
      put(31, o, s);

      put(32, '{0, 1, 3, 6, 10, 11, 16, 18}, '{1, 2, 3, 4, 1, 5, 2, 6});

      o = {};
      s = {};
      for (int i = 0; i < 12; i++) begin
        o.push_back(2 * i);
        s.push_back(2);
      end
      put(33, o, s);

      // out of order, and a disabled descriptor in the middle
      put(40, '{8, 0, 20, 12}, '{4, 2, 1, 4});
      hdr_len[40] = 24;
      put(41, '{0, 4, 12}, '{1, 4, 4});
      word[41][47:32] = 16'h0000;
      word[41][63:48] = descriptor(12, 4);

      o = {};
      s = {};
      for (int i = 0; i < 16; i++) begin
        o.push_back(8 * i);
        s.push_back(8);
      end
      put(42, o, s);

      // a field at the last offset
      put(43, '{0, 100, 255}, '{1, 8, 8});

      // spares, written during traffic
      for (int t = 44; t < 64; t++) begin
        int nf;
        int pos;
        nf = r.range(1, 16);
        o = {};
        s = {};
        pos = 0;
        for (int i = 0; i < nf; i++) begin
          int sz;
          sz = r.range(1, 8);
          pos = pos + r.range(0, 6);
          o.push_back(pos);
          s.push_back(sz);
          pos = pos + sz;
        end
        put(t, o, s);
      end

      // class entries and type maps
      for (int c = 0; c < 4; c++) begin
        centry[c] = std_class(c);
        for (int i = 0; i < 32; i++)
          tmap[c][i] = 6'd0;
      end
      tmap[0][0] = 6;
      tmap[0][4] = 1;
      tmap[0][5] = 2;
      tmap[0][6] = 3;
      tmap[0][7] = 4;
      tmap[0][9] = 5;
      tmap[0][11] = 30;
      tmap[0][13] = 31;
      tmap[0][14] = 33;
      tmap[0][15] = 42;
      tmap[0][16] = 43;
      tmap[1][4] = 8;
      tmap[1][10] = 9;
      tmap[1][12] = 10;
      tmap[1][16] = 11;
      tmap[1][17] = 12;
      tmap[1][30] = 32;
      tmap[1][31] = 40;
      for (int i = 0; i < 32; i++)
        tmap[2][i] = 16;
      tmap[3][1] = 20;
      tmap[3][2] = 21;
      tmap[3][3] = 22;
      tmap[3][4] = 23;
      tmap[3][5] = 41;
      tmap[3][31] = 0;

      clean_types[0] = '{0, 4, 5, 6, 7, 9};
      clean_types[1] = '{4, 10, 12, 16, 17};
      clean_types[2] = '{0};
      clean_types[3] = '{1, 2, 3, 4};
      heavy_types[0] = '{11, 13, 14, 15};
      heavy_types[1] = '{30};
      heavy_types[2] = '{0};
      heavy_types[3] = '{3};
      odd_types[0] = '{16, 1, 2};
      odd_types[1] = '{31, 30};
      odd_types[2] = '{0};
      odd_types[3] = '{5, 1};
    endfunction

    // Field ends from the header start, in descriptor order.
    function void field_ends(int t, ref int ends[$]);
      ends = {};
      for (int i = 0; i < 16; i++) begin
        logic [15:0] d;
        d = word[t][16*i +: 16];
        if (!d[15])
          break;
        ends.push_back(int'(d[7:0]) + int'(d[10:8]));
      end
    endfunction
  endclass

  // ----------------------------------------------------------------
  // One flow's byte stream
  // ----------------------------------------------------------------

  localparam int MODE_CLEAN  = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_HEAVY  = 2;
  localparam int MODE_FULL64 = 3;

  class flow_gen;
    int          flow;
    int          cls;
    int          base;
    int          mode;
    int          max_payload;
    bit          any_type;
    logic [7:0]  bytes[$];
    int          cuts[$];
    prng         r;
    tmpl_lib     lib;

    function new(int f, int c, int b, tmpl_lib l, prng rr);
      flow = f;
      cls = c;
      base = b;
      lib = l;
      r = rr;
      mode = MODE_CLEAN;
      max_payload = 200;
      any_type = 0;
    endfunction

    function void restart();
      bytes = {};
      cuts = {};
    endfunction

    function int template_of(int ti);
      if (!type_en(lib.centry[cls]))
        return base;
      return int'(lib.tmap[cls][ti]);
    endfunction

    function int pick_type(int list[$]);
      return list[r.below(list.size())];
    endfunction

    // Writes one PDU of length len (at least the length field's end)
    // with the given type into the byte queue.
    function int put_pdu(int ti, int len_target);
      logic [31:0] ce;
      int          v;
      int          lmax;
      int          p;
      int          endo;
      int          len;
      int          start;
      ce = lib.centry[cls];
      endo = len_off(ce) + len_size(ce) + 1;
      lmax = (len_size(ce) == 3) ? 32'h7FFF_FFFF : (1 << (8 * (len_size(ce) + 1))) - 1;
      v = len_target - len_adj(ce);
      if (v < 0)
        v = 0;
      if (v > lmax)
        v = lmax;
      if (v > 524287)
        v = 524287;
      p = v + len_adj(ce);
      len = (p > endo) ? p : endo;
      start = bytes.size();
      for (int i = 0; i < len; i++)
        bytes.push_back(r.byte8());
      if (type_en(ce) && type_off(ce) < len)
        bytes[start + type_off(ce)] = {r.byte8() & 8'he0} | 8'(ti);
      for (int i = 0; i <= len_size(ce); i++) begin
        int sh;
        sh = len_be(ce) ? 8 * (len_size(ce) - i) : 8 * i;
        bytes[start + len_off(ce) + i] = 8'(v >> sh);
      end
      return len;
    endfunction

    // Beat sizes over one PDU so that no window ends more than LANES
    // fields and every header starts at a beat boundary.
    function void clean_cuts(int t, int len, int first_min);
      int ends[$];
      int prev;
      lib.field_ends(t, ends);
      prev = 0;
      while (prev < len) begin
        int hi;
        int lo;
        int c;
        int left[$];
        foreach (ends[i])
          if (ends[i] >= prev)
            left.push_back(ends[i]);
        left.sort();
        hi = prev + 64;
        if (hi > len)
          hi = len;
        if (LANES < left.size() && left[LANES] < hi)
          hi = left[LANES];
        if (hi <= prev)
          hi = prev + 1;
        lo = prev + 1;
        if (prev == 0 && first_min > lo)
          lo = first_min;
        if (lo > hi)
          lo = hi;
        if (r.chance(45))
          c = hi;
        else
          c = r.range(lo, hi);
        if (prev > 0 && r.chance(2))
          cuts.push_back(0);
        cuts.push_back(c - prev);
        prev = c;
      end
    endfunction

    function void new_pdu();
      logic [31:0] ce;
      int ti;
      int t;
      int len;
      ce = lib.centry[cls];
      case (mode)
        MODE_FULL64: begin
          ti = (cls == 0) ? 7 : lib.clean_types[cls][0];
          t = template_of(ti);
          len = put_pdu(ti, 64);
          cuts.push_back(len);
        end
        MODE_HEAVY: begin
          ti = pick_type(lib.heavy_types[cls]);
          t = template_of(ti);
          len = put_pdu(ti, lib.hdr_len[t] + r.range(0, 40));
        end
        MODE_RANDOM: begin
          if (r.chance(15))
            ti = pick_type(lib.odd_types[cls]);
          else if (r.chance(20))
            ti = pick_type(lib.heavy_types[cls]);
          else if (any_type && r.chance(3))
            ti = r.below(32);
          else
            ti = pick_type(lib.clean_types[cls]);
          t = template_of(ti);
          if (r.chance(15))
            len = put_pdu(ti, r.range(0, lib.hdr_len[t]));
          else
            len = put_pdu(ti, lib.hdr_len[t] + r.range(0, max_payload));
        end
        default: begin
          int first_min;
          ti = pick_type(lib.clean_types[cls]);
          t = template_of(ti);
          len = put_pdu(ti, lib.hdr_len[t] + r.range(0, max_payload));
          first_min = type_en(ce) ? type_off(ce) + 1 : 1;
          clean_cuts(t, len, first_min);
        end
      endcase
    endfunction

    // Next beat: n valid bytes, compacted.
    function void next_beat(output int n, output logic [511:0] compact);
      compact = '0;
      if (mode == MODE_RANDOM || mode == MODE_HEAVY) begin
        while (bytes.size() < 64)
          new_pdu();
        if (mode == MODE_HEAVY)
          n = 64;
        else if (r.chance(8))
          n = 0;
        else if (r.chance(30))
          n = 64;
        else
          n = r.range(1, 64);
      end else begin
        while (cuts.size() == 0)
          new_pdu();
        n = cuts.pop_front();
      end
      for (int k = 0; k < n; k++)
        compact[8*k +: 8] = bytes.pop_front();
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Full-beat traffic: NVMe/TCP and RoCEv2
  // ----------------------------------------------------------------

  // Flow kinds of the full-beat run
  localparam int FB_NVME_H2C = 0;
  localparam int FB_NVME_C2H = 1;
  localparam int FB_ROCE     = 2;

  // Classes and templates of the full-beat run
  localparam int FB_NVME_CLASS = 0;
  localparam int FB_ROCE_CLASS = 1;
  localparam int T_NVME_CMD    = 48;
  localparam int T_NVME_RSP    = 49;
  localparam int T_NVME_H2C    = 50;
  localparam int T_NVME_C2H    = 51;
  localparam int T_NVME_R2T    = 52;
  localparam int T_ROCE_BTH    = 56;
  localparam int T_ROCE_RETH   = 57;
  localparam int T_ROCE_AETH   = 58;

  // NVMe/TCP PDU types
  localparam int NVME_CMD = 8'h04;
  localparam int NVME_RSP = 8'h05;
  localparam int NVME_H2C = 8'h06;
  localparam int NVME_C2H = 8'h07;
  localparam int NVME_R2T = 8'h09;

  // RoCEv2 reliable-connection opcodes
  localparam int RC_SEND_ONLY    = 8'h04;
  localparam int RC_WRITE_FIRST  = 8'h06;
  localparam int RC_WRITE_MIDDLE = 8'h07;
  localparam int RC_WRITE_LAST   = 8'h08;
  localparam int RC_WRITE_ONLY   = 8'h0A;
  localparam int RC_READ_REQUEST = 8'h0C;
  localparam int RC_READ_RESP    = 8'h10;
  localparam int RC_ACK          = 8'h11;

  localparam int ROCE_PMTU = 4096;

  class full_beat_mix;
    logic [255:0] word[int];
    int           tnums[$];
    logic [31:0]  centry[2];
    int           map_class[$];
    int           map_index[$];
    int           map_tmpl[$];

    function void put(int t, int offs[$], int sizes[$]);
      word[t] = '0;
      foreach (offs[i])
        word[t][16*i +: 16] = descriptor(offs[i], sizes[i]);
      tnums.push_back(t);
    endfunction

    function void map(int c, int code, int t);
      map_class.push_back(c);
      map_index.push_back(code & 31);
      map_tmpl.push_back(t);
    endfunction

    function new();
      // NVMe/TCP: common header, then the PDU-specific header
      put(T_NVME_CMD, '{0, 1, 4, 8, 10, 12, 32, 40, 47, 48, 56}, '{1, 1, 4, 1, 2, 4, 8, 4, 1, 8, 2});
      put(T_NVME_RSP, '{0, 4, 8, 16, 20, 22}, '{1, 4, 4, 2, 2, 2});
      put(T_NVME_H2C, '{0, 1, 4, 8, 10, 12, 16}, '{1, 1, 4, 2, 2, 4, 4});
      put(T_NVME_C2H, '{0, 1, 4, 8, 12, 16}, '{1, 1, 4, 2, 4, 4});
      put(T_NVME_R2T, '{0, 4, 8, 10, 12, 16}, '{1, 4, 2, 2, 4, 4});

      // RoCEv2 from the UDP header: UDP length, BTH, then RETH or AETH
      put(T_ROCE_BTH, '{4, 8, 9, 13, 17}, '{2, 1, 1, 3, 3});
      put(T_ROCE_RETH, '{4, 8, 9, 13, 17, 20, 28, 32}, '{2, 1, 1, 3, 3, 8, 4, 4});
      put(T_ROCE_AETH, '{4, 8, 9, 13, 17, 20, 21}, '{2, 1, 1, 3, 3, 1, 3});

      // PLEN counts the whole PDU and the UDP length the whole datagram
      centry[FB_NVME_CLASS] = class_entry(0, 1, 0, 4, 4, 0, 8'h00);
      centry[FB_ROCE_CLASS] = class_entry(8, 1, 1, 4, 2, 0, 8'h00);

      map(FB_NVME_CLASS, NVME_CMD, T_NVME_CMD);
      map(FB_NVME_CLASS, NVME_RSP, T_NVME_RSP);
      map(FB_NVME_CLASS, NVME_H2C, T_NVME_H2C);
      map(FB_NVME_CLASS, NVME_C2H, T_NVME_C2H);
      map(FB_NVME_CLASS, NVME_R2T, T_NVME_R2T);
      map(FB_ROCE_CLASS, RC_SEND_ONLY, T_ROCE_BTH);
      map(FB_ROCE_CLASS, RC_WRITE_FIRST, T_ROCE_RETH);
      map(FB_ROCE_CLASS, RC_WRITE_MIDDLE, T_ROCE_BTH);
      map(FB_ROCE_CLASS, RC_WRITE_LAST, T_ROCE_BTH);
      map(FB_ROCE_CLASS, RC_WRITE_ONLY, T_ROCE_RETH);
      map(FB_ROCE_CLASS, RC_READ_REQUEST, T_ROCE_RETH);
      map(FB_ROCE_CLASS, RC_READ_RESP, T_ROCE_AETH);
      map(FB_ROCE_CLASS, RC_ACK, T_ROCE_AETH);
    endfunction
  endclass

  // One flow of the full-beat run. A segment always ends at a PDU or
  // packet end; its bytes wait in the queue until it is cut into beats.
  class full_beat_flow;
    int          flow;
    int          kind;
    int          cls;
    int          base;
    logic [7:0]  bytes[$];
    int          seg_len[$];
    int          open_len;
    int          pdus;
    prng         r;

    function new(int f, int k, prng rr);
      flow = f;
      kind = k;
      r = rr;
      cls = (k == FB_ROCE) ? FB_ROCE_CLASS : FB_NVME_CLASS;
      base = (k == FB_ROCE) ? T_ROCE_BTH : T_NVME_CMD;
      open_len = 0;
      pdus = 0;
    endfunction

    function void fill(int n);
      for (int i = 0; i < n; i++)
        bytes.push_back(r.byte8());
    endfunction

    function void close_segment();
      seg_len.push_back(open_len);
      open_len = 0;
    endfunction

    // I/O size: 4 KiB mostly, some 512 B and 16 KiB
    function int io_size();
      int c;
      c = r.below(100);
      if (c < 80)
        return 4096;
      if (c < 90)
        return 512;
      return 16384;
    endfunction

    // NVMe/TCP PDU without digests: HLEN header bytes, then data at PDO
    function void nvme_pdu(int pdu_type, int hlen, int data_len);
      int start;
      int plen;
      start = bytes.size();
      plen = hlen + data_len;
      fill(plen);
      bytes[start] = 8'(pdu_type);
      bytes[start + 2] = 8'(hlen);
      bytes[start + 3] = (data_len > 0) ? 8'(hlen) : 8'h00;
      for (int i = 0; i < 4; i++)
        bytes[start + 4 + i] = 8'(plen >> (8 * i));
      open_len = open_len + plen;
      pdus++;
    endfunction

    // RoCEv2 packet from the UDP header to the ICRC
    function void roce_packet(int opcode, int ext_len, int payload);
      int start;
      int udp_len;
      start = bytes.size();
      udp_len = 8 + 12 + ext_len + payload + 4;
      fill(udp_len);
      bytes[start + 2] = 8'h12;
      bytes[start + 3] = 8'hB7;
      bytes[start + 4] = 8'(udp_len >> 8);
      bytes[start + 5] = 8'(udp_len);
      bytes[start + 8] = 8'(opcode);
      bytes[start + 9] = bytes[start + 9] & 8'hC0;
      open_len = open_len + udp_len;
      close_segment();
      pdus++;
    endfunction

    function void roce_write(int len);
      int packets;
      packets = (len + ROCE_PMTU - 1) / ROCE_PMTU;
      if (packets == 1) begin
        roce_packet(RC_WRITE_ONLY, 16, len);
        return;
      end
      roce_packet(RC_WRITE_FIRST, 16, ROCE_PMTU);
      for (int i = 1; i < packets - 1; i++)
        roce_packet(RC_WRITE_MIDDLE, 0, ROCE_PMTU);
      roce_packet(RC_WRITE_LAST, 0, len - (packets - 1) * ROCE_PMTU);
    endfunction

    // Next unit of the flow's traffic, as one or more segments
    function void new_unit();
      int c;
      c = r.below(100);
      case (kind)
        FB_NVME_H2C: begin
          if (c < 60) begin
            repeat (r.range(1, 4))
              nvme_pdu(NVME_CMD, 72, 0);
          end else begin
            nvme_pdu(NVME_H2C, 24, io_size());
          end
          close_segment();
        end
        FB_NVME_C2H: begin
          if (c < 50) begin
            nvme_pdu(NVME_C2H, 24, io_size());
            nvme_pdu(NVME_RSP, 24, 0);
          end else if (c < 70) begin
            nvme_pdu(NVME_R2T, 24, 0);
          end else begin
            repeat (r.range(1, 4))
              nvme_pdu(NVME_RSP, 24, 0);
          end
          close_segment();
        end
        default: begin
          if (c < 30)
            roce_packet(RC_SEND_ONLY, 0, 64);
          else if (c < 50)
            roce_write(4096);
          else if (c < 60)
            roce_write(16384);
          else if (c < 70)
            roce_packet(RC_READ_REQUEST, 16, 0);
          else if (c < 85)
            roce_packet(RC_READ_RESP, 4, 4096);
          else
            roce_packet(RC_ACK, 4, 0);
        end
      endcase
    endfunction

    // Beat sizes of the next segment: full beats, the rest in the last
    function void next_segment(ref int sizes[$]);
      int left;
      sizes = {};
      if (seg_len.size() == 0)
        new_unit();
      left = seg_len.pop_front();
      while (left > 64) begin
        sizes.push_back(64);
        left = left - 64;
      end
      sizes.push_back(left);
    endfunction

    function void take(int n, output logic [511:0] compact);
      compact = '0;
      for (int k = 0; k < n; k++)
        compact[8*k +: 8] = bytes.pop_front();
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Class fields moved into the residue
  // ----------------------------------------------------------------

  // Flow, class and templates of the residue cases
  localparam int RES_FLOW  = 77;
  localparam int RES_CLASS = 1;
  localparam int RES_TYPE  = 25;
  localparam int RES_NEAR  = 5;
  localparam int RES_FAR   = 6;

  // A class write between beats 1 and 2 moves the type byte (or the length
  // field) of the header at 0 to byte 20, which beat 1 has already brought
  // in, so beat 2 finds it at window byte 6. Expected records are listed
  // by beat, descriptor index and the stream position of the field's end.
  class residue_case;
    string        name;
    logic [255:0] near_word;
    logic [255:0] far_word;
    logic [31:0]  entry;
    logic [31:0]  moved_entry;
    logic [7:0]   bytes[100];
    int           cuts[$];
    int           exp_beat[$];
    int           exp_field[$];
    int           exp_end[$];

    function void expect_record(int beat, int field, int last);
      exp_beat.push_back(beat);
      exp_field.push_back(field);
      exp_end.push_back(last);
    endfunction

    function new(bit length_case, prng r);
      near_word = '0;
      far_word = '0;
      for (int i = 0; i < 4; i++) begin
        near_word[16*i +: 16] = descriptor(32 + 2 * i, 1);
        far_word[16*i +: 16] = descriptor(33 + 2 * i, 1);
      end
      foreach (bytes[i])
        bytes[i] = r.byte8();

      // type byte: PDU length 100 at 0, type byte moved from 40 to 20
      if (!length_case) begin
        name = "type byte";
        entry = class_entry(40, 1, 0, 0, 1, 0, 8'h00);
        moved_entry = class_entry(20, 1, 0, 0, 1, 0, 8'h00);
        bytes[0] = 8'd100;
        bytes[20] = 8'(RES_TYPE);
        cuts = '{30, 30};
        for (int i = 0; i < 4; i++)
          expect_record(2, i, 32 + 2 * i);
        return;
      end

      // length: moved from 50 to 20, so the next header starts at 25
      // inside beat 2, and its own type byte at 65 comes with beat 3
      name = "length";
      entry = class_entry(40, 1, 0, 50, 1, 0, 8'h00);
      moved_entry = class_entry(40, 1, 0, 20, 1, 0, 8'h00);
      bytes[20] = 8'd25;
      bytes[45] = 8'd200;
      bytes[50] = 8'd100;
      bytes[65] = 8'(RES_TYPE);

      // header at 0 on template 6
      if (bytes[40][4:0] == 5'(RES_TYPE))
        bytes[40][0] = ~bytes[40][0];
      cuts = '{30, 30, 40};
      for (int i = 0; i < 4; i++)
        expect_record(2, i, 33 + 2 * i);

      // fields 0 and 1 of the header at 25 end before beat 3
      expect_record(3, 2, 61);
      expect_record(3, 3, 63);
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Keep patterns
  // ----------------------------------------------------------------

  // Spreads n compacted bytes over the lanes; other lanes carry junk.
  function automatic void spread(prng r, int n, logic [511:0] compact, output logic [63:0] keep,
                                 output logic [511:0] data);
    int style;
    int lanes[$];
    int k;
    keep = '0;
    for (int i = 0; i < 8; i++)
      data[64*i +: 64] = r.next();
    style = r.below(4);
    lanes = {};
    if (n == 64 || style == 0) begin
      for (int i = 0; i < n; i++)
        lanes.push_back(i);
    end else if (style == 1) begin
      int off;
      off = r.range(0, 64 - n);
      for (int i = 0; i < n; i++)
        lanes.push_back(off + i);
    end else begin
      int left;
      left = n;
      for (int i = 0; i < 64; i++) begin
        if (left > 0 && r.below(64 - i) < left) begin
          lanes.push_back(i);
          left--;
        end
      end
    end
    k = 0;
    foreach (lanes[i]) begin
      keep[lanes[i]] = 1'b1;
      data[8*lanes[i] +: 8] = compact[8*k +: 8];
      k++;
    end
  endfunction

  // ----------------------------------------------------------------
  // Ring frames as seen on both sides of the node
  // ----------------------------------------------------------------

  class ring_rec;
    logic [7:0] inb[$];
    logic [7:0] outb[$];
    bit         busy_req[$];
    bit         disturbed;
    bit         missing;
  endclass

endpackage
