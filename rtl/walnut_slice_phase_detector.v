// Ring-based phase error of one rotated symbol. A rotation-invariant radius
// sorts the symbol into the centre, edge or corner ring, and the error is
// taken against the nearest point of that ring, so only quarter turns are
// stable.

module walnut_slice_phase_detector (
    input  wire [7:0] re,
    input  wire [7:0] im,
    output wire [8:0] error
);

    // Ring
    wire [7:0] re_magnitude = re[7] ? -re : re;
    wire [7:0] im_magnitude = im[7] ? -im : im;
    wire       re_dominant = re_magnitude >= im_magnitude;
    wire [7:0] larger = re_dominant ? re_magnitude : im_magnitude;
    wire [7:0] smaller = re_dominant ? im_magnitude : re_magnitude;
    wire [7:0] radius = larger + (smaller >> 1);
    wire       centre = radius < 8'd16;
    wire       corner = radius >= 8'd40;

    // Axis terms, sgn(re) * im and -sgn(im) * re
    wire [8:0] re_wide = {re[7], re};
    wire [8:0] im_wide = {im[7], im};
    wire [8:0] along_re = re[7] ? -im_wide : im_wide;
    wire [8:0] along_im = im[7] ? re_wide : -re_wide;

    assign error = centre ? 9'd0 : (corner ? along_re + along_im : (re_dominant ? along_re : along_im));

endmodule
