  // CASE FILES
  // A stream word is {eop, sop, byte}. Unloaded words hold all ones and unloaded line CRCs have bit 32 set.
  localparam int STREAM_WORDS   = 1 << 18;
  localparam int LINE_WORDS     = 1 << 13;
  localparam int FRAME_SLOTS    = 64;
  localparam int PRECINCT_SLOTS = 1 << 12;
  localparam int HEADER_BYTES   = 12;
  localparam int PRECINCT_HEADER_BYTES = 5;

  logic [11:0] stream [STREAM_WORDS];
  logic [32:0] line_crc [LINE_WORDS];
  int          stream_used;
  int          lines_used;
  int          frames_used;
  int          precincts_used;
  string       frame_case [FRAME_SLOTS];
  int          frame_first [FRAME_SLOTS];      // stream word of the frame's first byte
  int          frame_length [FRAME_SLOTS];
  int          frame_height [FRAME_SLOTS];
  int          frame_line [FRAME_SLOTS];       // line_crc entry of the frame's line 0
  int          frame_precinct [FRAME_SLOTS];   // precinct_offset entry of the frame's precinct 0
  int          precinct_offset [PRECINCT_SLOTS];  // byte offset in the frame; entry K is the EOC
  bit          frame_dropped [FRAME_SLOTS];    // the model drops it, so it has no lines
  bit          frame_announced [FRAME_SLOTS];  // a dropped frame whose picture header is good reaches the raster
  int          info_frames;
  int          info_lines;
  int          info_errors;
  bit          info_dropped [FRAME_SLOTS];

  task automatic cases_init();
    for (int index = 0; index < STREAM_WORDS; index++)
      stream[index] = 12'hfff;
    for (int index = 0; index < LINE_WORDS; index++)
      line_crc[index] = {1'b1, 32'h0};
    for (int index = 0; index < FRAME_SLOTS; index++) begin
      frame_dropped[index] = 1'b0;
      frame_announced[index] = 1'b0;
    end
    stream_used = 0;
    lines_used = 0;
    frames_used = 0;
    precincts_used = 0;
    crc_init();
  endtask

  function automatic logic [7:0] frame_byte(input int frame, input int offset);
    return stream[frame_first[frame] + offset][7:0];
  endfunction

  function automatic int frame_precincts(input int frame);
    return frame_height[frame] / 2;
  endfunction

  // Byte offset of the header of packet p in precinct k.
  function automatic int packet_offset(input int frame, input int precinct, input int packet);
    int offset;

    offset = precinct_offset[frame_precinct[frame] + precinct] + PRECINCT_HEADER_BYTES;
    for (int index = 0; index < packet; index++)
      offset = offset + 5 + int'({frame_byte(frame, offset + 1), frame_byte(frame, offset + 2)})
                          + int'({frame_byte(frame, offset + 3), frame_byte(frame, offset + 4)});
    return offset;
  endfunction

  // LOADING
  task automatic load_case(input string name);
    string path;
    int    first_word;
    int    first_line;
    int    lines_needed;
    int    word;
    int    frame;
    int    last;
    int    offset;
    int    size;
    int    index;
    int    errors;

    path = {"tests/cases/", name};
    read_info(name);
    first_word = stream_used;
    first_line = lines_used;
    $readmemh({path, ".stream.hex"}, stream, first_word);
    while (stream_used < STREAM_WORDS && stream[stream_used][11:10] == 2'b00)
      stream_used++;
    if (stream_used == first_word)
      bench_fail({"no bytes read from ", path, ".stream.hex"});
    $readmemh({path, ".lines.hex"}, line_crc, first_line);
    while (lines_used < LINE_WORDS && !line_crc[lines_used][32])
      lines_used++;

    // FRAMES
    // A frame runs from a byte with in_sop to the next byte with in_eop. Frames that the model drops are kept as
    // they are, and only those that it decodes must follow the syntax.
    word = first_word;
    lines_needed = 0;
    index = 0;
    errors = 0;
    while (word < stream_used) begin
      if (frames_used == FRAME_SLOTS)
        bench_fail("too many frames in the case files");
      frame = frames_used;
      frames_used++;
      frame_case[frame] = name;
      frame_first[frame] = word;
      frame_dropped[frame] = info_dropped[index];
      if (!stream[word][8])
        bench_fail($sformatf("%s: frame %0d does not begin with in_sop", name, index));
      last = word;
      while (last < stream_used && !stream[last][9])
        last++;
      if (last == stream_used)
        bench_fail($sformatf("%s: frame %0d has no in_eop", name, index));
      frame_length[frame] = last - word + 1;
      frame_height[frame] = (frame_length[frame] >= HEADER_BYTES)
                            ? int'({frame_byte(frame, 8), frame_byte(frame, 9)}) : 0;
      frame_announced[frame] = picture_header_good(frame);
      frame_precinct[frame] = precincts_used;
      frame_line[frame] = first_line + lines_needed;
      if (frame_dropped[frame]) begin
        errors++;
      end else begin
        if (!frame_announced[frame])
          bench_fail($sformatf("%s: frame %0d has a bad picture header", name, index));
        lines_needed = lines_needed + frame_height[frame];

        // PRECINCTS
        offset = HEADER_BYTES;
        for (int precinct = 0; precinct <= frame_precincts(frame); precinct++) begin
          if (precincts_used == PRECINCT_SLOTS)
            bench_fail("too many precincts in the case files");
          precinct_offset[precincts_used] = offset;
          precincts_used++;
          if (precinct < frame_precincts(frame)) begin
            size = int'({frame_byte(frame, offset), frame_byte(frame, offset + 1), frame_byte(frame, offset + 2)});
            offset = offset + PRECINCT_HEADER_BYTES + size;
            if (offset + 2 > frame_length[frame])
              bench_fail($sformatf("%s: frame %0d precinct %0d runs past the frame", name, index, precinct));
          end
        end
        if (offset + 2 != frame_length[frame] || frame_byte(frame, offset) != 8'hff
            || frame_byte(frame, offset + 1) != 8'h11)
          bench_fail($sformatf("%s: frame %0d does not end with EOC after its precincts", name, index));
      end
      for (int byte_index = 1; byte_index < frame_length[frame] - 1; byte_index++)
        if (stream[word + byte_index][8])
          bench_fail($sformatf("%s: frame %0d has in_sop inside", name, index));
      word = last + 1;
      index++;
    end

    if (lines_used - first_line != lines_needed)
      bench_fail($sformatf("%s: %0d line CRCs for %0d lines of decoded frames", name, lines_used - first_line,
                           lines_needed));
    if (info_frames >= 0 && info_frames != index)
      bench_fail($sformatf("%s.info gives %0d frames, the stream has %0d", name, info_frames, index));
    if (info_lines >= 0 && info_lines != lines_needed)
      bench_fail($sformatf("%s.info gives %0d output lines, the frames have %0d", name, info_lines, lines_needed));
    if (info_errors >= 0 && info_errors != errors)
      bench_fail($sformatf("%s.info gives %0d stream errors for %0d dropped frames", name, info_errors, errors));
    $display("case %s: %0d frames, %0d dropped, %0d bytes, %0d lines", name, index, errors, stream_used - first_word,
             lines_needed);
  endtask

  // The checks that end a frame before precinct 0, so that the raster never hears of it.
  function automatic bit picture_header_good(input int frame);
    if (frame_length[frame] < HEADER_BYTES + PRECINCT_HEADER_BYTES)
      return 1'b0;
    for (int offset = 1; offset < HEADER_BYTES; offset++)
      if (stream[frame_first[frame] + offset][9])
        return 1'b0;
    return frame_byte(frame, 0) == 8'hff && frame_byte(frame, 1) == 8'h10 && frame_byte(frame, 2) == 8'hff
           && frame_byte(frame, 3) == 8'h12 && frame_byte(frame, 4) == 8'h00 && frame_byte(frame, 5) == 8'h08
           && frame_byte(frame, 6) == 8'h07 && frame_byte(frame, 7) == 8'h80 && frame_height[frame] >= 2
           && frame_height[frame] <= 1080 && frame_height[frame] % 2 == 0 && frame_byte(frame, 10) <= 8'h01;
  endfunction

  // The info file is optional. Lines are key=value, and a # begins a comment.
  task automatic read_info(input string name);
    int    file;
    int    count;
    int    split;
    int    frame;
    string text;
    string key;
    string value;

    info_frames = -1;
    info_lines = -1;
    info_errors = -1;
    for (int index = 0; index < FRAME_SLOTS; index++)
      info_dropped[index] = 1'b0;
    file = $fopen({"tests/cases/", name, ".info"}, "r");
    if (file != 0) begin
      while (!$feof(file)) begin
        count = $fgets(text, file);
        split = -1;
        for (int index = 0; index < text.len(); index++)
          if (split < 0 && text[index] == "=")
            split = index;
        if (count > 0 && split > 0 && text[0] != "#") begin
          key = text.substr(0, split - 1);
          value = text.substr(split + 1, text.len() - 1);
          if (key == "frames")
            info_frames = value.atoi();
          if (key == "output_lines")
            info_lines = value.atoi();
          if (key == "stream_errors")
            info_errors = value.atoi();
          if (key.len() > 13 && key.substr(0, 4) == "frame" && key.substr(key.len() - 8, key.len() - 1) == "_dropped")
          begin
            frame = key.substr(5, key.len() - 9).atoi();
            if (frame >= 0 && frame < FRAME_SLOTS)
              info_dropped[frame] = value.atoi() != 0;
          end
        end
      end
      $fclose(file);
    end
  endtask

  // Frame number `index` of a loaded case.
  function automatic int case_frame(input string name, input int index);
    int found;

    found = 0;
    for (int frame = 0; frame < frames_used; frame++) begin
      if (frame_case[frame] == name) begin
        if (found == index)
          return frame;
        found++;
      end
    end
    return -1;
  endfunction

  function automatic int case_frames(input string name);
    int found;

    found = 0;
    for (int frame = 0; frame < frames_used; frame++)
      if (frame_case[frame] == name)
        found++;
    return found;
  endfunction

  // Smallest or largest loaded frame whose height lies in the range, the first loaded on a tie.
  task automatic find_frame(input int low, input int high, input bit largest, output int frame);
    frame = -1;
    for (int index = 0; index < frames_used; index++)
      if (!frame_dropped[index] && frame_height[index] >= low && frame_height[index] <= high)
        if (frame < 0 || (largest ? frame_height[index] > frame_height[frame]
                                  : frame_height[index] < frame_height[frame]))
          frame = index;
    if (frame < 0)
      bench_fail($sformatf("the case files hold no frame of height %0d to %0d", low, high));
  endtask

  // CRC-32 (zlib) over three bytes per 20-bit word, low byte first
  logic [31:0] crc_table [256];
  logic [31:0] black_line_crc;

  task automatic crc_init();
    logic [31:0] value;
    logic [31:0] crc;

    for (int index = 0; index < 256; index++) begin
      value = index;
      for (int step = 0; step < 8; step++)
        value = value[0] ? (value >> 1) ^ 32'hedb88320 : value >> 1;
      crc_table[index] = value;
    end
    crc = 32'hffffffff;
    for (int sample = 0; sample < 1920; sample++)
      crc = crc_word(crc, {10'h040, 10'h200});
    black_line_crc = ~crc;
  endtask

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    return crc_table[crc[7:0] ^ data] ^ (crc >> 8);
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [19:0] word);
    logic [31:0] next;

    next = crc_byte(crc, word[7:0]);
    next = crc_byte(next, word[15:8]);
    return crc_byte(next, {4'h0, word[19:16]});
  endfunction
